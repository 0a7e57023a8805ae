# Lane floorplan

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

open_netlist

# Measure the netlist
set area [cell_areas $scan_flop $scan_flop_sources]
set logic_area [dict get $area cell_area]
set macro_area [dict get $area macro_area]
flow::say [format "%d cells with %d flops, cell area %.0f um2 with scan flops, macro area %.0f um2" \
  [dict get $area cells] [dict get $area flops] $logic_area $macro_area]

# Size the core
set site_name CoreSite
set site [core_site $site_name]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_area [expr {($logic_area + $macro_area) / $core_utilization}]
set core_width [flow::dbu [expr {sqrt($core_area / $core_aspect)}]]
set core_width [expr {int(ceil(double($core_width) / $site_width)) * $site_width}]
set core_height [flow::dbu [expr {$core_aspect * [flow::microns $core_width]}]]
set core_height [expr {int(ceil(double($core_height) / $row_height)) * $row_height}]
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {int(ceil(double($margin_y) / $site_width)) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [flow::microns $die_width] [flow::microns $die_height]] \
  -core_area [list [flow::microns $margin_x] [flow::microns $margin_y] \
                   [flow::microns [expr {$margin_x + $core_width}]] [flow::microns [expr {$margin_y + $core_height}]]]
flow::say [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  [flow::microns $core_width] [flow::microns $core_height] \
  [flow::microns $die_width] [flow::microns $die_height] \
  [expr {100.0 * ($logic_area + $macro_area) / ([flow::microns $core_width] * [flow::microns $core_height])}]]

# Make routing tracks
make_cell_grid_tracks $site $route_layer_top
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# Gather pins by edge
set north [port_names $pins_north]
set middle [port_names $pins_south_middle]
set west [port_names $pins_south_west]
set east [port_names $pins_south_east]
require_pin_edges [concat $north $middle $west $east]

# Constrain pins to their edges
# Control pins take a window at the middle of the south edge, where the top delivers the lane clock.
set tech [[ord::get_db] getTech]
set pin_pitch [flow::microns [[$tech findLayer [lindex $pin_layer_vertical 0]] getPitch]]
set die_x [flow::microns $die_width]
set window [expr {[llength $middle] * $control_pin_tracks * $pin_pitch}]
set window_west [expr {($die_x - $window) / 2}]
set window_east [expr {($die_x + $window) / 2}]
set edge_clearance [flow::microns $margin_x]

# Spread the data outputs
# They take evenly spaced spots along the south edge on both sides of the middle window, in bit order from
# west to east, and the other pins are placed around them.
set spread [lsort -dictionary [port_names $pins_spread]]
set east [lmap name $east {expr {$name in $spread ? [continue] : $name}}]
set spread_pitch [flow::microns [[$tech findLayer $pin_spread_layer] getPitch]]
set west_length [expr {$window_west - $edge_clearance}]
set east_length [expr {$die_x - $edge_clearance - $window_east}]
set step [expr {($west_length + $east_length) / [llength $spread]}]
set along [expr {$step / 2}]
foreach name $spread {
  set x [expr {$along < $west_length ? $edge_clearance + $along : $window_east + $along - $west_length}]
  set x [expr {round($x / $spread_pitch) * $spread_pitch}]
  place_pin -pin_name $name -layer $pin_spread_layer -location [list $x 0] -force_to_die_boundary
  set along [expr {$along + $step}]
}
flow::say [format "%d data output pins spread %.2f um apart along the south edge" [llength $spread] $step]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $middle -region bottom:$window_west-$window_east
set_io_pin_constraint -pin_names $west -region bottom:$edge_clearance-$window_west
set_io_pin_constraint -pin_names $east -region bottom:$window_east-[expr {$die_x - $edge_clearance}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $edge_clearance -min_distance $pin_min_distance_tracks -min_distance_in_tracks
flow::say [format "pins: %d north, %d south in a %.1f um middle window, %d south-west, %d south-east, %d spread" \
  [llength $north] [llength $middle] $window [llength $west] [llength $east] [llength $spread]]

save_stage
