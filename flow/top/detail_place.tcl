# Top detailed placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common place.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# Repair and legalize
repair_and_legalize $place_setup_margin

# Connect the supplies of added cells
# The scan stages make cells outside the repair commands, which leaves their supply pins open.
global_connect
require_supplies
foreach net [list $supply_power $supply_ground] {
  check_power_grid -net $net
}

# Report utilization
# Blocks count as placed area, as in the floorplan.
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {[flow::microns [$core dx]] * [flow::microns [$core dy]]}]
flow::say [format "%d cells of the top, cell area %.0f um2, utilization %.1f%% with the blocks, %.1f%% of the free core" \
  $cell_count $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage -netlist
