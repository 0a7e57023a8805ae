# Crossing budget of the top floorplan

source [file join [file dirname [info script]] .. flow common stage.tcl]
source [file join [file dirname [info script]] .. flow top settings.tcl]

read_db [flow::env BUDGET_ODB]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open [flow::env BUDGET_REPORT] w]
set spare_limit [expr {[info exists ::env(BUDGET_SPARE)] ? $::env(BUDGET_SPARE) : 0.25}]

proc out {line} {
  global report
  puts $line
  puts $report $line
}

# Measure the floorplan
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $lane_master]]
set banks [instances_of $bank_master]
set lane_foot [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set a_foot [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set a_head [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set b_foot [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set b_head [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set lane_x [expr {([[[lindex $lanes 0] getBBox] xMin] + [[[lindex $lanes 0] getBBox] xMax]) / 2}]
set lane_west [expr {[[[lindex $lanes 0] getBBox] xMin] - [flow::dbu 1.0]}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

# Classify a net by the unit that drives it
# Buffers and inverters that repair added are traced back to the unit behind them.
proc unit_of {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [regsub {\[.*} [$bterm getName] {}]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return "[regsub {_[ab][0-9]+.*} [$inst getName] {}] [regsub {\[.*} [[$iterm getMTerm] getName] {}]"
    }
    if {[regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
      return $unit
    }
    if {[regexp {^(clock|scan)_[a-z]+} [$inst getName] unit]} {
      return $unit
    }
    if {$depth < 12 && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [unit_of [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return "logic gates"
  }
  return "undriven"
}

# Find the pin points of a net
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Count the nets that must cross each cut
# The lanes' pins on their south edges count as part of the clock channel.
set pin_reach [flow::dbu 1.0]
# A net crosses a row when it has pins both north and south of it, and the part of a row under a lane when
# all its pins lie within the lane's width. It crosses a vertical cut when it has pins
# both west and east of it within the cut's height. The vertical cuts run through the middle of lane 0, the
# way of every net from lanes 1 to 3 to the register bank west of it, and along its west edge, which every
# net from a lane to the register bank passes. Metal1 carries the rails and the cells' own wiring, so only
# Metal2 and up count as tracks.
set cuts [list \
  [list "set A" y $a_foot $a_head [$die xMin] [$die xMax]] \
  [list "set B" y $b_foot $b_head [$die xMin] [$die xMax]] \
  {*}[lmap lane $lanes {list "set A under [$lane getName]" y $a_foot $a_head [[$lane getBBox] xMin] [[$lane getBBox] xMax]}] \
  [list "clock channel at the west edge of lane 0" x $lane_west $lane_west $a_head [expr {$lane_foot + $pin_reach}]] \
  [list "clock channel under lane 0" x $lane_x $lane_x $a_head [expr {$lane_foot + $pin_reach}]] \
  [list "lane row over lane 0" x $lane_x $lane_x [expr {$lane_foot + $pin_reach}] [$core yMax]] \
  [list "bank channel at the middle" x $middle_x $middle_x $b_head $a_foot]]
foreach cut $cuts {
  set counts([lindex $cut 0]) [dict create]
  set totals([lindex $cut 0]) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set points [net_points $net]
  if {[llength $points] < 2} {
    continue
  }
  foreach cut $cuts {
    lassign $cut name axis low high span_low span_high
    set before 0
    set after 0
    set outside 0
    foreach point $points {
      lassign $point x y
      if {$axis eq "y"} {
        if {$x < $span_low || $x > $span_high} { set outside 1 }
        if {$y < $low} { set before 1 } elseif {$y > $high} { set after 1 }
      } elseif {$y >= $span_low && $y <= $span_high} {
        if {$x < $low} { set before 1 } elseif {$x > $high} { set after 1 }
      }
    }
    if {$outside} {
      continue
    }
    if {$before && $after} {
      dict incr counts($name) [unit_of $net]
      incr totals($name)
    }
  }
}

# Collect the blockages of a layer
# Straps, block obstructions and block supply pins count. The signal pins of a block are left out.
proc blockages {layer} {
  global block
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          $transform apply $rect
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne $layer} {
        continue
      }
      set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# Count the free tracks across a cut
# A track is free where no strap or block obstruction lies within one spacing of it along the cut line.
proc free_tracks {layer axis position span_low span_high} {
  global block
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return [list 0 0]
  }
  set spacing [$layer getSpacing]
  set half [expr {[$layer getWidth] / 2 + $spacing}]
  set tracks [expr {$axis eq "y" ? [$grid getGridX] : [$grid getGridY]}]

  # Count a layer whose tracks are closer than a wire and its spacing at that pitch
  # TopMetal1's tracks stand 2.28 um apart, but a wire and its spacing take 3.28 um.
  set step [expr {[llength $tracks] > 1 ? [lindex $tracks 1] - [lindex $tracks 0] : [$layer getPitch]}]
  set scale [expr {min(1.0, double($step) / ([$layer getWidth] + $spacing))}]
  set boxes {}
  foreach box [blockages $layer] {
    lassign $box x0 y0 x1 y1
    if {$axis eq "y" && $y0 <= $position && $position <= $y1} {
      lappend boxes [list $x0 $x1]
    } elseif {$axis eq "x" && $x0 <= $position && $position <= $x1} {
      lappend boxes [list $y0 $y1]
    }
  }
  set total 0
  set free 0
  foreach track $tracks {
    if {$track < $span_low || $track > $span_high} {
      continue
    }
    incr total
    set blocked 0
    foreach box $boxes {
      if {$track + $half > [lindex $box 0] && $track - $half < [lindex $box 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return [list [expr {round($total * $scale)}] [expr {round($free * $scale)}]]
}

# Report each cut against its tracks
set adjustments [dict create {*}$route_layer_adjustments]
set faults 0
foreach cut $cuts {
  lassign $cut name axis low high span_low span_high
  set position [expr {$axis eq "y" ? ($low + $high) / 2 : $low}]
  out ""
  out [format "%s: %d nets must cross" $name $totals($name)]
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts($name)] {
    out [format "  %-40s %5d" $unit $count]
  }
  set usable 0.0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set direction [$layer getDirection]
    if {($axis eq "y" && $direction ne "VERTICAL") || ($axis eq "x" && $direction ne "HORIZONTAL") || \
        [$layer getRoutingLevel] < 2} {
      continue
    }
    lassign [free_tracks $layer $axis $position $span_low $span_high] total free
    set reserve [expr {[dict exists $adjustments [$layer getName]] ? [dict get $adjustments [$layer getName]] : 0.0}]
    set left [expr {$free * (1.0 - $reserve)}]
    set usable [expr {$usable + $left}]
    out [format "  %-10s %5d tracks, %5d free of straps and blocks, %6.0f after a %.0f%% reserve" \
      [$layer getName] $total $free $left [expr {100 * $reserve}]]
  }
  set share [expr {$usable > 0 ? $totals($name) / $usable : 1.0}]
  out [format "  %d nets on %.0f usable tracks: %.0f%% used, %.0f%% spare" $totals($name) $usable \
    [expr {100 * $share}] [expr {100 * (1 - $share)}]]
  if {1 - $share < $spare_limit} {
    out "  FAIL: less than [expr {round(100 * $spare_limit)}]% of the tracks spare"
    incr faults
  }
}
close $report
if {$faults} {
  puts "crossing budget: $faults cuts with less than [expr {round(100 * $spare_limit)}]% spare"
  exit 1
}
puts "crossing budget: every cut keeps [expr {round(100 * $spare_limit)}]% of its tracks spare"
