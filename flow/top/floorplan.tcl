# Top floorplan

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

open_netlist

# Count the top's own cells
set area [cell_areas $scan_flop $scan_flop_sources]
set macros [dict get $area macros]
flow::say [format "%d cells of the top with %d flops, cell area %.0f um2 with scan flops" \
  [dict get $area cells] [dict get $area flops] [dict get $area cell_area]]
dict for {name count} $macros {
  flow::say "$count instances of $name"
}
foreach name [list $lane_master $bank_master] {
  if {![dict exists $macros $name]} {
    error "the netlist holds no $name"
  }
}
if {[dict get $macros $lane_master] != $lane_count} {
  error "the netlist holds [dict get $macros $lane_master] lanes, not $lane_count"
}

# Measure the blocks
set db [ord::get_db]
set lane [$db findMaster $lane_master]
set lane_width [flow::microns [$lane getWidth]]
set lane_height [flow::microns [$lane getHeight]]
set bank [$db findMaster $bank_master]
set bank_width [flow::microns [$bank getWidth]]
set bank_height [flow::microns [$bank getHeight]]
set bank_columns [expr {[dict get $macros $bank_master] / 2}]
if {$lane_channel > $lane_channel_limit} {
  error "lane channels of $lane_channel um exceed the limit of $lane_channel_limit um"
}

# Find the site
set site_name CoreSite
set site [core_site $site_name]
set site_width [flow::microns [$site getWidth]]
set row_height [flow::microns [$site getHeight]]

proc whole {length step} {
  return [flow::microns [flow::dbu [expr {ceil($length / $step - 1e-6) * $step}]]]
}

# Size the core
# The width is set by the wider of the lane row and the SRAM row, with a site for each column start to be
# rounded up. The height is the stack from the north edge: north strip, lane row, clock channel, set A,
# bank channel, set B and the south strip, each rounded up to whole rows.
set lane_row [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
set bank_row [expr {$bank_columns * $bank_width + ($bank_columns - 1) * $bank_column_channel}]
flow::say [format "lane row %.2f um (%d x %.2f), SRAM row %.2f um (%d x %.2f)" \
  $lane_row $lane_count $lane_width $bank_row $bank_columns $bank_width]
set core_width [whole [expr {$west_strip + max($lane_row, $bank_row) + $east_strip + $bank_columns * $site_width}] $site_width]
set core_height 0.0
foreach piece [list $north_strip $lane_height $clock_channel $bank_height $bank_channel $bank_height $south_strip] {
  set core_height [expr {$core_height + [whole $piece $row_height]}]
}
set margin_x [whole $core_margin $site_width]
set margin_y [whole $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
flow::say [format "core %.2f x %.2f um, die %.2f x %.2f um (%.2f mm2)" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Make routing tracks
# Metal1 to Metal5 get the cell grid, as in the lane, so that the lane's pins, which lie on that grid, meet
# the top's tracks. The two top metals keep the kit's pitch.
make_cell_grid_tracks $site $cell_grid_layer_top

# Space the tracks of the layers that the settings name at the pitch that they give
foreach {layer_name pitch} $track_pitches {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $layer]
  set offset [flow::microns [$layer getWidth]]
  make_tracks $layer_name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  flow::say "$layer_name tracks $pitch um apart"
}
set_routing_layers -signal $route_layer_bottom-$route_layer_top

save_stage
