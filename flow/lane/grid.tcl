# Lane power grid

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# Connect supplies
connect_supplies $supply_power $supply_ground

# Size the rails from the cells
set rail_width [cell_rail_width $scan_flop]

# Space the top straps over the SRAM
# The turned SRAM's Metal4 supply pins run east-west, so only the vertical top straps cross them. The pitch
# puts the wanted number of straps of each net across its width, on whole top-metal tracks, and the first
# strap stands a quarter pitch inside the SRAM so that both nets cross it at even spacing.
set sram [lindex [instances_of $sram_master] 0]
set sram_width [flow::microns [[$sram getBBox] getDX]]
set top_pitch [flow::microns [[$tech findLayer $strap_layer_top] getPitch]]
set strap_pitch_top [expr {floor($sram_width / $straps_per_net_over_sram / $top_pitch) * $top_pitch}]
set strap_offset_top [expr {[flow::microns [[$sram getBBox] xMin]] - [flow::microns [[$block getCoreArea] xMin]] + $strap_pitch_top / 4}]

# Keep the low straps between rails
# Straps of the same direction as the rails lie mid-row, so the via stacks from the rails to the top straps
# never have to pass through them.
set row_height [flow::microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_pitch_low [expr {$strap_pitch_low_rows * $row_height}]
flow::say [format "rails %.2f um, %s straps %.1f um at %.2f um, %s straps %.1f um at %.2f um" $rail_width \
  $strap_layer_low $strap_width_low $strap_pitch_low $strap_layer_top $strap_width_top $strap_pitch_top]

# Build the core grid
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer_top
add_pdn_stripe -grid lane -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid lane -layer $strap_layer_low -width $strap_width_low -pitch $strap_pitch_low \
  -offset [expr {($strap_pitch_low + $row_height) / 2}]
add_pdn_stripe -grid lane -layer $strap_layer_top -width $strap_width_top -pitch $strap_pitch_top \
  -offset $strap_offset_top
add_pdn_connect -grid lane -layers [list $rail_layer $strap_layer_top]
add_pdn_connect -grid lane -layers [list $strap_layer_low $strap_layer_top]

# Reach the SRAM pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_top]

pdngen

# Check supplies
require_supply_grid $supply_power $supply_ground

save_stage
