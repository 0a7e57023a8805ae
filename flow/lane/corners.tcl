# Lane clock budget

source [file join [file dirname [info script]] .. common corners.tcl]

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
