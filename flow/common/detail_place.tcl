# Detailed placement

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] place.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top

repair_and_legalize $place_setup_margin

# Connect the supplies of added cells
# The scan stages make cells outside the repair commands, which leaves their supply pins open.
global_connect
require_supply_grid $supply_power $supply_ground

# Report utilization
# Blocks count as placed area, as in the floorplan.
set core [[ord::get_db_block] getCoreArea]
set area [cell_areas $scan_flop {}]
set cell_area [dict get $area cell_area]
set macro_area [dict get $area macro_area]
set core_area [expr {[flow::microns [$core dx]] * [flow::microns [$core dy]]}]
flow::say [format "%d cells, cell area %.0f um2, utilization %.1f%% with the blocks, %.1f%% of the free core" \
  [dict get $area cells] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

report_placed_timing

save_stage -netlist
