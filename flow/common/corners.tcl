# Corner helpers

# Load the kit at both corners
# The kit has no SRAM view at the fast corner's temperature, so FAST_LIBS pairs the cells' fast view with the
# SRAMs' m55C view. At the top it also holds the lane's fast view.
proc load_corners {} {
  define_corners slow fast
  read_lef [flow::env TECH_LEF]
  read_lef [flow::env CELL_LEF]
  foreach lef [flow::env MACRO_LEFS] {
    read_lef $lef
  }
  foreach lib [flow::env SLOW_LIBS] {
    read_liberty -corner slow $lib
  }
  foreach lib [flow::env FAST_LIBS] {
    read_liberty -corner fast $lib
  }
}

# Open the previous stage at both corners
proc open_corners {sdc tree_built} {
  load_corners
  read_db [flow::env FLOW_INPUT]
  set ::clock_tree_built $tree_built
  read_constraints $sdc
  load_parasitic_model
  set_dont_use $::place_dont_use
  flow::say "opened [flow::env FLOW_INPUT] at both corners with [file tail $sdc]"
}

# Read a clock arrival
# The time is midway between the early and the late arrival of the rising edge, as the port budgets count it.
# The clock is named, because the registers of a clock also list the SRAM pins of the clocks divided from
# it, which carry only the divided clock's arrival.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Find the worst slack of a corner
# The slack-only report lists one line per path group, and the worst of them is taken.
proc worst_slack {scene delay} {
  with_output_to_variable text [list report_checks -scene $scene -path_delay $delay -format slack_only]
  set slacks [lmap {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $text] {set value}]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Report slack at both corners
proc report_corner_slack {file} {
  set channel [open $file w]
  foreach scene {slow fast} {
    foreach delay {max min} {
      set line [format "%-5s %-5s worst slack %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack $scene $delay]]
      puts $channel $line
      flow::say $line
    }
  }
  close $channel
  foreach scene {slow fast} {
    foreach delay {max min} {
      report_checks -scene $scene -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $file
    }
  }
}

# Repair after the tree
# Both corners are repaired with the clock tree in place, and the clock budget is reported before and after.
proc repair_clock_tree {setup_margin hold_margin} {
  report_clock_budget [report_path clock_tree_built.rpt]
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  legalize_and_connect

  estimate_parasitics -placement
  report_clock_budget [report_path clock_tree.rpt]
  report_corner_slack [report_path clock_tree_slack.rpt]
  report_design_area
}
