# Lane detailed placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common place.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# Repair and legalize
repair_and_legalize $place_setup_margin

# Connect supplies
global_connect
require_supplies

# Report utilization
set core [[ord::get_db_block] getCoreArea]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
}
flow::say [format "utilization %.1f%% after repair" [expr {100.0 * $used / ([flow::microns [$core dx]] * [flow::microns [$core dy]])}]]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage -netlist
