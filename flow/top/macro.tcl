# Top macro placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_below {y} {
  global core row_height
  return [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
}

proc site_above {x} {
  global core site_width
  return [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / $site_width)) * $site_width}]
}

proc place_block {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  flow::say [format "%-16s (%8.2f %8.2f) to (%8.2f %8.2f) %s" [$inst getName] \
    [flow::microns [$box xMin]] [flow::microns [$box yMin]] [flow::microns [$box xMax]] [flow::microns [$box yMax]] \
    [$inst getOrient]]
}

# Find the lanes and banks
set lanes {}
for {set index 0} {$index < $lane_count} {incr index} {
  set inst [$block findInst u_lane$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} {
    error "u_lane$index is not an instance of $lane_master"
  }
  lappend lanes $inst
}
set banks [dict create]
foreach inst [instances_of $bank_master] {
  if {![regexp {^u_bank_([ab])([0-9]+)[\\/]} [$inst getName] -> set column]} {
    error "[$inst getName] is not a corner-turn bank"
  }
  dict set banks $set $column $inst
}
set bank_columns [dict size [dict get $banks a]]
if {[dict size [dict get $banks b]] != $bank_columns} {
  error "sets A and B hold different numbers of banks"
}

set lane_master_ref [[lindex $lanes 0] getMaster]
set lane_width [$lane_master_ref getWidth]
set lane_height [$lane_master_ref getHeight]
set bank_master_ref [[dict get $banks a 0] getMaster]
set bank_width [$bank_master_ref getWidth]
set bank_height [$bank_master_ref getHeight]

# Stack the rows from the north edge
# The lane row stands on a row boundary below the north strip, and the channels below it are exact, which
# leaves the rounding of the core height to the south strip.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set lane_y [row_below [expr {[$core yMax] - [flow::dbu $north_strip] - $lane_height}]]
set bank_a_y [expr {(($lane_y - [flow::dbu $clock_channel] - $bank_height) / $grid) * $grid}]
set bank_b_y [expr {(($bank_a_y - [flow::dbu $bank_channel] - $bank_height) / $grid) * $grid}]
if {$bank_b_y - [$core yMin] < [flow::dbu $south_strip]} {
  error "the south strip is [flow::microns [expr {$bank_b_y - [$core yMin]}]] um, less than $south_strip um"
}

# Place the SRAM columns
# Column b holds bank b of both sets, and the columns start east of the west strip.
set column_x [site_above [expr {[$core xMin] + [flow::dbu $west_strip]}]]
for {set column 0} {$column < $bank_columns} {incr column} {
  place_block [dict get $banks a $column] $column_x $bank_a_y $bank_orientation_a
  place_block [dict get $banks b $column] $column_x $bank_b_y $bank_orientation_b
  set column_x [site_above [expr {$column_x + $bank_width + [flow::dbu $bank_column_channel]}]]
}

# Centre the lane row over the SRAM row
# The clock tree starts from the middle of the clock channel, so both rows share one centre line.
set bank_box_west [[dict get $banks a 0] getBBox]
set bank_box_east [[dict get $banks a [expr {$bank_columns - 1}]] getBBox]
set centre [expr {([$bank_box_west xMin] + [$bank_box_east xMax]) / 2}]
set lane_row [expr {$lane_count * $lane_width + ($lane_count - 1) * [flow::dbu $lane_channel]}]
set lane_x [site_above [expr {$centre - $lane_row / 2}]]
foreach inst $lanes {
  place_block $inst $lane_x $lane_y R0
  set lane_x [site_above [expr {$lane_x + $lane_width + [flow::dbu $lane_channel]}]]
}

# Keep cells off the block edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Check that the SRAM pins face the bank channel
# Set A must have every signal pin on its south edge and set B on its north edge.
set faults 0
dict for {set columns} $banks {
  dict for {column inst} $columns {
    set box [$inst getBBox]
    set astray 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {($set eq "a" && [$pin yMin] - [$box yMin] > [flow::dbu 1.0]) || \
          ($set eq "b" && [$box yMax] - [$pin yMax] > [flow::dbu 1.0])} {
        incr astray
      }
    }
    if {$astray} {
      puts "flow: $astray pins of [$inst getName] do not face the bank channel"
      incr faults
    }
  }
}

# Measure the channels
proc gap {west east} {
  return [flow::microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}
set lane_gaps {}
for {set index 1} {$index < $lane_count} {incr index} {
  lappend lane_gaps [gap [lindex $lanes [expr {$index - 1}]] [lindex $lanes $index]]
}
set widest [tcl::mathfunc::max {*}$lane_gaps]
if {$widest > $lane_channel_limit} {
  puts "flow: a lane channel of $widest um exceeds the limit of $lane_channel_limit um"
  incr faults
}
set column_gaps {}
for {set column 1} {$column < $bank_columns} {incr column} {
  lappend column_gaps [gap [dict get $banks a [expr {$column - 1}]] [dict get $banks a $column]]
}
flow::say "lane channels [join $lane_gaps {, }] um, SRAM column channels [join $column_gaps {, }] um"
flow::say [format "clock channel %.2f um, bank channel %.2f um, south strip %.2f um, west strip %.2f um, east strip %.2f um" \
  [flow::microns [expr {$lane_y - $bank_a_y - $bank_height}]] \
  [flow::microns [expr {$bank_a_y - $bank_b_y - $bank_height}]] \
  [flow::microns [expr {$bank_b_y - [$core yMin]}]] \
  [flow::microns [expr {[[[dict get $banks a 0] getBBox] xMin] - [$core xMin]}]] \
  [flow::microns [expr {[$core xMax] - [[[dict get $banks a [expr {$bank_columns - 1}]] getBBox] xMax]}]]]

require_legal_macros $faults

save_stage
