# Spare cell groups

# Find the logic cells
# Spares, ties, fill, antenna diodes and macros are no logic that a metal-only change would reach from.
proc spare_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Find the group spots
# While a logic cell lies beyond the spacing from every spot, a spot goes to the centre of the uncovered cells
# within half the spacing of the farthest one, which brings that cell within the spacing. The count then
# follows from how the logic is spread, and the first spots go to the cells farthest from the rest. The ports
# count as cells, because repair and the trees later put buffers beside them, along the edges where the
# placed logic is sparse. Where the settings ask for it, every 20 um of every row counts too, so that a cell
# that a later stage puts anywhere has a group within the spacing.
proc spare_spots {cells spacing} {
  set spots {}
  set bound [flow::dbu $spacing]
  set points [lmap inst $cells {center $inst}]
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] eq "SIGNAL"} {
      lappend points [port_spot $port]
    }
  }
  if {[info exists ::spare_cover_rows] && $::spare_cover_rows} {
    set step [flow::dbu 20.0]
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        lappend points [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set nearest [lmap point $points {expr {1 << 60}}]
  set fresh {}
  while {1} {
    set farthest -1
    set far_distance -1
    for {set index 0} {$index < [llength $points]} {incr index} {
      lassign [lindex $points $index] x y
      set best [lindex $nearest $index]
      foreach spot $fresh {
        set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      lset nearest $index $best
      if {$best > $far_distance} {
        set far_distance $best
        set farthest $index
      }
    }
    if {$far_distance <= $bound} {
      return $spots
    }
    lassign [lindex $points $farthest] far_x far_y
    set count 0
    set sum_x 0
    set sum_y 0
    foreach point $points best $nearest {
      lassign $point x y
      if {$best > $bound && abs($x - $far_x) + abs($y - $far_y) <= $bound / 2} {
        incr count
        incr sum_x $x
        incr sum_y $y
      }
    }
    set fresh [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    lappend spots {*}$fresh
  }
}

# Pick the clock of each spare flop
# A spare flop takes the clock net of the nearest flop on a tree that the pattern names, so that it joins the
# tree of the logic around it, and the chains pass it like any other flop of that tree.
proc spare_clock_flops {flops tree_pattern} {
  set members {}
  foreach flop $flops {
    if {[string match $tree_pattern [clock_root $flop]]} {
      lappend members $flop
    }
  }
  if {![llength $members]} {
    error "no flop is on a clock tree that matches $tree_pattern"
  }
  return $members
}

proc nearest_clock_net {members spot} {
  lassign $spot x y
  set best_net NULL
  set best_distance -1
  foreach flop $members {
    lassign [center $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net [[$flop findITerm CLK] getNet]
    }
  }
  return $best_net
}

# Add one group
# The cells stand side by side in one row centred on the spot, the flop in the middle, and are legalized with
# the rest. Every input of the
# gates and the flop's data input share the group's low tie, and the flop's reset its high tie, because a
# tied pin carries no timing path. The gates and ties are kept from repair, and the flop stays free, so that
# the tree builder can clock it.
proc add_spare_group {index spot clock_net} {
  global spare_cells spare_flop spare_tie_low spare_tie_high
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $spot x y
  set placed {}
  set low [odb::dbNet_create $block spare_${index}_low_net]
  set high [odb::dbNet_create $block spare_${index}_high_net]
  set half [expr {[llength $spare_cells] / 4 * 2}]
  set parts [concat [lrange $spare_cells 0 [expr {$half - 1}]] [list flop $spare_flop] [lrange $spare_cells $half end] \
    [list tielo $spare_tie_low tiehi $spare_tie_high]]
  set width 0
  foreach {part master_name} $parts {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "the kit has no spare cell $master_name"
    }
    incr width [$master getWidth]
  }
  set x [expr {$x - $width / 2}]
  foreach {part master_name} $parts {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${index}_$part]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    lappend placed $inst
    switch -- $part {
      tielo {
        [$inst findITerm L_LO] connect $low
        $inst setDoNotTouch 1
      }
      tiehi {
        [$inst findITerm L_HI] connect $high
        $inst setDoNotTouch 1
      }
      flop {
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect $clock_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  return $placed
}

# Add every group
# The spares and their ties must stay within the level's allowance of area.
proc add_spare_groups {flops} {
  global spare_spacing_target spare_clock_tree spare_area_limit
  set cells [spare_logic_cells]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
  }
  set spots [spare_spots $cells $spare_spacing_target]
  set members [spare_clock_flops $flops $spare_clock_tree]
  set added {}
  set index 0
  foreach spot $spots {
    lappend added {*}[add_spare_group $index $spot [nearest_clock_net $members $spot]]
    incr index
  }
  set spare_area 0.0
  foreach inst $added {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
  }
  flow::say [format "%d spare groups of %d cells for a spacing of %.0f um, %.0f um2 beside %.0f um2 of logic cells" \
    $index [expr {[llength $added] / max(1, $index)}] $spare_spacing_target $spare_area $area]
  if {$spare_area > $spare_area_limit} {
    error [format "the spares take %.0f um2, over the %.0f um2 allowed" $spare_area $spare_area_limit]
  }
  return $added
}
