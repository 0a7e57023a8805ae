# Lane macro placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the delay-buffer SRAM
set srams [instances_of $sram_master]
if {[llength $srams] != 1} {
  error "the lane holds [llength $srams] instances of $sram_master, not one"
}
set sram [lindex $srams 0]

# Turn it along the west edge
# The turn puts the pin edge on the east side, facing the gearboxes. The top edge lands on a row boundary
# just below the north gap, which keeps the north-west corner for the lane input logic.
set master [$sram getMaster]
set turned_height [$master getWidth]
set x [$core xMin]
set room [expr {[$core yMax] - [flow::dbu $sram_north_gap] - $turned_height - [$core yMin]}]
if {$room < 0} {
  error "the core is [flow::microns [$core dy]] um high, too low for the turned SRAM"
}
set y [expr {[$core yMin] + ($room / $row_height) * $row_height}]
$sram setOrient $sram_orientation
$sram setLocation $x $y
$sram setPlacementStatus FIRM
set box [$sram getBBox]
flow::say [format "%s at (%.2f %.2f) to (%.2f %.2f), %s" [$sram getName] \
  [flow::microns [$box xMin]] [flow::microns [$box yMin]] [flow::microns [$box xMax]] [flow::microns [$box yMax]] \
  [$sram getOrient]]

# Keep cells off its edges
# The pin edge gets the wider halo, which leaves a channel for the wires that leave its 372 pins. The
# blockage keeps global placement out of the halo too, where no rows remain.
cut_rows -halo_width_x $sram_pin_halo -halo_width_y $sram_halo
set box [$sram getBBox]
odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - [flow::dbu $sram_halo])}] \
  [expr {max([$core yMin], [$box yMin] - [flow::dbu $sram_halo])}] [expr {[$box xMax] + [flow::dbu $sram_pin_halo]}] \
  [expr {min([$core yMax], [$box yMax] + [flow::dbu $sram_halo])}]

# Thin out the cells at the SRAM's south end
# Nets from the south strip pass the SRAM's south-east corner on their way north, and only Metal2 and
# Metal4 run that way. A partial blockage there leaves room for their wires.
set screen [odb::dbBlockage_create $block [expr {[$box xMax] + [flow::dbu $sram_pin_halo]}] \
  [expr {[$box yMin] - [flow::dbu $sram_corner_screen_below]}] \
  [expr {[$box xMax] + [flow::dbu $sram_corner_screen_width]}] \
  [expr {[$box yMin] + [flow::dbu $sram_corner_screen_above]}]]
$screen setMaxDensity $sram_corner_screen_density
flow::say [format "cells held to %d%% over %.0f um east of the SRAM's south end" $sram_corner_screen_density $sram_corner_screen_width]

# Check the pin edge
set faults 0
set edge [[$sram getBBox] xMax]
set astray 0
foreach iterm [$sram getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $edge - [[$iterm getBBox] xMin] > [flow::dbu 1.0]} {
    incr astray
  }
}
if {$astray} {
  puts "flow: $astray pins of [$sram getName] do not face east"
  incr faults
}

require_legal_macros $faults

save_stage
