# Top power grid

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]

# Connect supplies
# The lanes' TopMetal1 pins are VDD and VSS, and the SRAMs' array supply joins VDD.
connect_supplies $supply_power $supply_ground

# Size the rails from the cells
set rail_width [cell_rail_width sg13g2_inv_1]
set row_height [flow::microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_pitch_low [expr {$strap_pitch_low_rows * $row_height}]

# Centre a pair of top straps on the clock channel
# The clock channel's TopMetal1 stubs end at the lanes and the SRAMs, so the channel must hold one
# TopMetal2 strap of each net. The other straps follow at the same pitch.
set lane_foot [$core yMax]
foreach inst [instances_of $lane_master] {
  set lane_foot [expr {min($lane_foot, [[$inst getBBox] yMin])}]
}
set channel_centre [expr {[flow::microns [expr {$lane_foot - [$core yMin]}]] - $clock_channel / 2}]
set strap_offset_top [expr {fmod($channel_centre - $strap_pitch_top / 4 - $strap_width_top / 2, $strap_pitch_top)}]
if {$strap_pitch_top / 4 + $strap_width_top / 2 > $clock_channel / 2} {
  error "TopMetal2 straps $strap_width_top um wide at $strap_pitch_top um do not fit the $clock_channel um clock channel"
}
flow::say [format "rails %.2f um, %s straps %.1f um at %.2f um, %s straps %.1f um at %.1f um, %s straps %.1f um at %.1f um" \
  $rail_width $strap_layer_low $strap_width_low $strap_pitch_low $strap_layer_mid $strap_width_mid $strap_pitch_mid \
  $strap_layer_top $strap_width_top $strap_pitch_top]

# Build the core grid
# The TopMetal2 straps are the top's supply pins and run over everything, lanes included. The lower layers
# stop at the blocks, which fill them.
define_pdn_grid -name top -voltage_domains CORE -pins $strap_layer_top
add_pdn_stripe -grid top -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid top -layer $strap_layer_low -width $strap_width_low -pitch $strap_pitch_low \
  -offset [expr {($strap_pitch_low + $row_height) / 2}]
add_pdn_stripe -grid top -layer $strap_layer_mid -width $strap_width_mid -pitch $strap_pitch_mid \
  -offset [expr {$strap_pitch_mid / 4}]
add_pdn_stripe -grid top -layer $strap_layer_top -width $strap_width_top -pitch $strap_pitch_top \
  -offset $strap_offset_top
add_pdn_connect -grid top -layers [list $rail_layer $strap_layer_mid]
add_pdn_connect -grid top -layers [list $strap_layer_low $strap_layer_mid]
add_pdn_connect -grid top -layers [list $strap_layer_mid $strap_layer_top]

# Join the lanes
# Each lane's supply pins are its TopMetal1 straps, so the top only drops vias onto them from TopMetal2.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers [list $strap_layer_mid $strap_layer_top]

# Cover the corner-turn SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and TopMetal1 straps carry those up.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_stripe -grid banks -layer $strap_layer_low -width $bank_strap_width_low -pitch $bank_strap_pitch_low \
  -offset [expr {$bank_strap_pitch_low / 4}]
add_pdn_stripe -grid banks -layer $strap_layer_mid -width $bank_strap_width_mid -pitch $bank_strap_pitch_mid \
  -offset [expr {$bank_strap_pitch_mid / 4}]
add_pdn_connect -grid banks -layers [list Metal4 $strap_layer_low]
add_pdn_connect -grid banks -layers [list $strap_layer_low $strap_layer_mid]
add_pdn_connect -grid banks -layers [list $strap_layer_mid $strap_layer_top]

pdngen

# Check supplies
require_supply_grid $supply_power $supply_ground

save_stage
