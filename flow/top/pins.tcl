# Top pin placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Place each lane input over its lane pin
# The port takes the x and the layer of the lane pin that its net reaches, so that the net runs straight
# down through its input buffer in the north strip.
set lane_ports [port_names $pins_lane]
set worst_offset 0.0
foreach name $lane_ports {
  set net [[$block findBTerm $name] getNet]
  set target NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      set target $iterm
    }
  }
  if {$target eq "NULL"} {
    error "$name reaches no lane pin"
  }
  set mpin [lindex [[$target getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box [$target getBBox]
  set x [flow::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x [flow::microns [$die yMax]]] -force_to_die_boundary
  set placed [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set offset [expr {abs([flow::microns [expr {([$placed xMin] + [$placed xMax]) / 2}]] - $x)}]
  set worst_offset [expr {max($worst_offset, $offset)}]
}
flow::say [format "%d lane pins on the north edge, at most %.2f um beside their lane pins" [llength $lane_ports] $worst_offset]

# Find the foot of the lane row
set lane_foot [$core yMax]
foreach inst [instances_of $lane_master] {
  set lane_foot [expr {min($lane_foot, [[$inst getBBox] yMin])}]
}
set lane_foot [flow::microns $lane_foot]

# Constrain the other pins to their edges
# The south-west corner takes the clocks, resets, SYSREF and SYNC~ on the south edge and the test pins on
# the west edge. The register port fills the west edge above them, up to the foot of the lane row.
set corner_south [port_names $pins_corner_south]
set corner_west [port_names $pins_corner_west]
set south [port_names $pins_south]
set west [port_names $pins_west]
set die_west [flow::microns [$die xMin]]
set die_south [flow::microns [$die yMin]]
set middle [flow::microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set corner_end_x [expr {$die_west + $corner_pin_span}]
set corner_end_y [expr {$die_south + $corner_pin_span}]
set_io_pin_constraint -pin_names $corner_south -region bottom:$die_west-$corner_end_x
set_io_pin_constraint -pin_names $corner_west -region left:$die_south-$corner_end_y
set_io_pin_constraint -pin_names $west -region left:$corner_end_y-$lane_foot
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$middle - $south_pin_window / 2}]-[expr {$middle + $south_pin_window / 2}]

require_pin_edges [concat $lane_ports $corner_south $corner_west $south $west]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance [flow::microns [expr {[$core xMin] - [$die xMin]}]] -min_distance 2 -min_distance_in_tracks
flow::say [format "pins: %d north, %d south in a %.0f um middle window, %d west below the lane row, %d in the south-west corner" \
  [llength $lane_ports] [llength $south] $south_pin_window [llength $west] [expr {[llength $corner_south] + [llength $corner_west]}]]

save_stage
