# Corner helpers

# Load the kit at both corners
# The kit has no SRAM view at the fast corner's temperature, so FAST_LIBS pairs the cells' fast view with the
# SRAM's m55C view.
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
proc open_stage_corners {{tree_built 1}} {
  load_corners
  read_db [flow::env FLOW_INPUT]
  set ::clock_tree_built $tree_built
  read_constraints [flow::env FLOW_SDC]
  load_parasitic_model
  set_dont_use $::place_dont_use
  flow::say "opened [flow::env FLOW_INPUT] at the slow and fast corners"
}

# Read a clock arrival
# The time is midway between the early and the late arrival of the rising edge, as the port budgets count it.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Gather the clock sinks
# Registers and SRAM clock pins are listed apart, and the clock gate is no sink.
proc clock_sinks {clock scene} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $::clock_gate_cell} {
      continue
    }
    set time [clock_arrival $pin $clock $scene]
    if {$time eq ""} {
      continue
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      lappend macros $time
    } else {
      lappend registers $time
    }
  }
  return [list $registers $macros]
}

# Report insertion and skew
# Each clock is measured at each corner from its register clock pins. The crossing figure spans the
# registers of clk_dev and clk_half together, which bounds the skew of every 2:1 transfer.
proc report_clock_budget {file} {
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks min_ns max_ns skew_ns sram_ns]
  set failures {}
  foreach scene {slow fast} {
    set every {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      lassign [clock_sinks $clock $scene] registers macros
      if {![llength $registers]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set sram [expr {[llength $macros] ? [format %.3f [tcl::mathfunc::max {*}$macros]] : "-"}]
      set line [format "%-10s %-6s %7d %9.3f %9.3f %9.3f %9s" $clock $scene [llength $registers] $low $high \
        [expr {$high - $low}] $sram]
      puts $channel $line
      flow::say "clock $line"
      lappend every {*}$registers {*}$macros
      if {$scene eq "slow" && $high > $::clock_insertion_limit} {
        lappend failures "$clock insertion [format %.3f $high] ns at $scene"
      }
      if {$high - $low > $::clock_skew_limit} {
        lappend failures "$clock skew [format %.3f [expr {$high - $low}]] ns at $scene"
      }
    }
    if {[llength $every]} {
      set span [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]
      set line [format "%-10s %-6s %7d %9s %9s %9.3f" crossing $scene [llength $every] - - $span]
      puts $channel $line
      flow::say "clock $line"
      if {$span > $::clock_crossing_limit} {
        lappend failures "crossing skew [format %.3f $span] ns at $scene"
      }
    }
  }
  close $channel
  foreach failure $failures {
    flow::say "clock budget missed: $failure"
  }
  return $failures
}

# Find the worst slack of a corner
# The slack-only report lists one line per path group, and the worst of them is taken.
proc worst_slack {scene delay} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay -format slack_only]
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
      set worst [worst_slack $scene $delay]
      set line [format "%-5s %-5s worst slack %s" $scene $delay $worst]
      puts $channel $line
      flow::say $line
    }
  }
  close $channel
  foreach scene {slow fast} {
    foreach delay {max min} {
      report_checks -scenes $scene -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $file
    }
  }
}

# Run a tool hook
# A stage hands its settings to the layout tool's own options and checks through the hook of that name in
# FLOW_HOOKS, where one exists. Without hooks a stage runs on plain commands alone.
proc flow::hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || [string trim $::env(FLOW_HOOKS)] eq ""} {
    return
  }
  set file [file join [string trim $::env(FLOW_HOOKS)] lane_$name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
    flow::say "ran hook $file"
  }
}
