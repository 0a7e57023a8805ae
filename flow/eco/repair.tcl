# ECO repair on the routed wires

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] .. top corners.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

open_modes
eco::read_start_cells [flow::env ECO_START_CELLS]
eco::clear_log
eco::clear_touched
set block [ord::get_db_block]

extract_routed
report_scenes "routed" eco_routed_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_electrical_before.rpt]

# Hold the start design
# Start cells may be neither resized, moved nor removed, and only the nets that the ECO changed may take
# buffers, so the repairs act on the new logic alone. The repairs shift a neighbour by a site when they
# place a buffer, so the start cells are locked as well. Clock nets are held too, so that the tree keeps
# its cells. The flags are put back before the router runs.
set touched [dict create]
foreach name [eco::read_touched insert] {
  dict set touched $name 1
}

proc hold_start {} {
  set block [ord::get_db_block]
  set ::held_cells [dict create]
  foreach inst [$block getInsts] {
    if {[eco::is_start $inst]} {
      dict set ::held_cells [$inst getName] [list [$inst isDoNotTouch] [$inst getPlacementStatus]]
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  set ::held_nets [dict create]
  foreach net [$block getNets] {
    if {![dict exists $::touched [$net getName]] || [$net getSigType] eq "CLOCK"} {
      dict set ::held_nets [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 1
    }
  }
  flow::say "[dict size $::held_cells] start cells and [dict size $::held_nets] unchanged nets held"
}

proc release_start {} {
  set block [ord::get_db_block]
  dict for {name flags} $::held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch [lindex $flags 0]
      $inst setPlacementStatus [lindex $flags 1]
    }
  }
  dict for {name flag} $::held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $flag
    }
  }
}

# Record the cells and their pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc pins_of {names} {
  set pins [dict create]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set pins $name [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  return $pins
}

# Log what a repair added or resized
proc log_repair {before reason} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      eco::log added $inst $reason
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      eco::log resized $inst "[lindex [dict get $before $name] 0] to [[$inst getMaster] getName] by $reason"
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      set channel [open [report_path eco_[flow::env FLOW_STAGE].tsv] a]
      puts $channel [join [list removed $name [lindex $entry 0] "taken out by $reason"] "\t"]
      close $channel
    }
  }
}

# Repair, legalize and route again
# Nets whose pins changed lose their wires and are routed again, as are the nets of every moved cell.
proc repair_round {label} {
  set block [ord::get_db_block]
  set candidates [dict keys $::touched]
  set before [snapshot]
  set pins [pins_of $candidates]

  hold_start
  set step [snapshot]
  repair_rules
  log_repair $step "slew, capacitance and fanout repair ($label)"
  set step [snapshot]
  repair_timing -hold -hold_margin $::eco_hold_margin -skip_placing_again
  log_repair $step "hold repair ($label)"
  set step [snapshot]
  repair_timing -setup -setup_margin $::eco_repair_setup_margin -skip_placing_again
  log_repair $step "setup repair ($label)"
  release_start
  eco::legalize

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[eco::is_start $inst]} {
        error "the repair changed start cell $name: [dict exists $before $name] [expr {[dict exists $before $name] ? [dict get $before $name] : {}}] now [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          if {[dict exists $::held_nets [$net getName]]} {
            error "the repair changed cell $name on held net [$net getName]"
          }
          lappend changed [$net getName]
        }
      }
    }
  }
  dict for {name terminals} [pins_of $candidates] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $terminals} {
      lappend changed $name
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $::touched [$net getName]] && ![dict exists $::held_nets [$net getName]]} {
      lappend changed [$net getName]
    }
  }
  set changed [lsort -unique $changed]
  foreach name $changed {
    dict set ::touched $name 1
  }
  if {![llength $changed]} {
    flow::say "$label: nothing to route again"
    return
  }
  eco::add_touched $changed
  flow::say "$label: [llength $changed] nets changed, [eco::unroute $changed] of them lose their wires"
  eco::route $changed
  extract_routed
}

# Repair until the new logic meets its targets
proc misses {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  foreach scene $::scenes {
    foreach delay {max min} {
      set slack [worst_slack $scene $delay]
      if {$slack ne "none" && $slack < 0} {
        incr count
      }
    }
  }
  return $count
}
set scenes {slow fast shift_slow shift_fast}
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  repair_round "round $round"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_electrical_round$round.rpt]
  set left [misses]
  flow::say "round $round leaves $left design rule or slack misses"
  if {!$left} {
    break
  }
}

report_scenes "repaired" eco_repaired_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_electrical.rpt]

save_stage
