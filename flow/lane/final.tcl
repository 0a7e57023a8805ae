# Lane final views

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners [flow::env FLOW_SDC] 1
set_routing_layers -signal $route_layer_bottom-$route_layer_top
set out [flow::env FLOW_DIR]

# Check the database
check_placement -verbose
global_connect
require_supplies
require_constrained

# Check names
# A Verilog reader refuses a net and an instance of the same name, so the netlist would not load.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    puts "flow: net and instance share the name [$net getName]"
    incr clashes
  }
}
if {$clashes} {
  error "$clashes nets share their names with instances"
}
flow::say "no net shares its name with an instance"

# Write the views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb.part
file rename -force $out/final.odb.part $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_sdc $out/final.sdc
flow::say "wrote $out/final.odb, final.def, final.v and final.sdc"

# Extract the wires
# Timing sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
write_spef $out/final.spef
read_spef $out/final.spef
flow::say "wrote and read $out/final.spef"

# Report timing at both corners
report_clock_budget [report_path final_clock.rpt]
report_corner_slack [report_path final_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path final_electrical.rpt]
report_design_area
flow::say "[llength [[ord::get_db_block] getInsts]] instances with fill"
