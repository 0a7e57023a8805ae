# Top final views and timing

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners [flow::env FLOW_SDC] 1
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# Write the views
# The DEF and the database are written before extraction, which drops the router's patches.
set base [file join [flow::env FLOW_DIR] final]
write_def $base.def
write_verilog $base.v
write_db $base.odb.part
file rename -force $base.odb.part $base.odb
flow::say "wrote $base.def, $base.v and $base.odb"

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
report_clock_budget [report_path final_clock.rpt]
report_corner_slack [report_path final_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path final_electrical.rpt]
report_design_area
