# ECO final views and timing

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] .. top corners.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_modes
eco::read_start_cells [flow::env ECO_START_CELLS]
eco::clear_log
set block [ord::get_db_block]

# Fill the rows
# The start's own fill cells go back first, so that only the gaps beside new cells get new fill.
eco::restore_fill [flow::env ECO_START_FILL]
filler_placement $fill_cells
global_connect
require_supplies
check_placement -verbose

# Write the views
# The DEF and the database are written before extraction, which drops the router's patches.
set base [file join [flow::env FLOW_DIR] final]
write_def $base.def
write_verilog $base.v
set_mode func
write_sdc $base.sdc
write_db $base.odb.part
file rename -force $base.odb.part $base.odb
flow::say "wrote $base.def, $base.v, $base.sdc and $base.odb"

# Time the extracted layout
extract_routed
report_scenes "final" eco_final_slack.rpt
report_clock_budget [report_path final_clock.rpt]
report_corner_slack [report_path final_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path final_electrical.rpt]
report_design_area
