# Hand-off timing read-back

source [file join [file dirname [info script]] common stage.tcl]
source [file join [file dirname [info script]] .. scripts annotation.tcl]

set top [flow::env FLOW_TOP]
set mode [flow::env HANDOFF_MODE]
set corner [flow::env HANDOFF_CORNER]
set figures [flow::env HANDOFF_FIGURES]

# Load the views of one corner
foreach lib [flow::env HANDOFF_LIBS] {
  read_liberty $lib
}
read_verilog [flow::env HANDOFF_NETLIST]
link_design $top
read_spef [flow::env HANDOFF_SPEF]
read_constraints [flow::env HANDOFF_SDC]
flow::say "loaded $top for $mode at $corner"

# Check the annotation
require_annotated [flow::env HANDOFF_SPEF]
flow::say "every loaded driver has its parasitics"

# Find the worst slack of each check
# Register and macro checks, output budgets and reset checks are kept apart, as sign-off lists them.
proc check_name {end} {
  set role [$end check_role]
  switch -- $role {
    "latch setup" { return setup }
    "latch hold" { return hold }
  }
  return [string map {" " _} $role]
}

set worst {}
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set check [check_name $end]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack [get_full_name [$end pin]]]
    }
  }
  flow::say "[llength $ends] $side endpoints timed"
}
if {![dict size $worst]} {
  error "no constrained endpoint in $mode at $corner"
}

# Write the figures
set channel [open $figures w]
dict for {check value} $worst {
  lassign $value slack pin
  puts $channel [join [list $mode $corner $check [format %.5f $slack] $pin] \t]
  flow::say [format "%-6s %-16s %-13s %9.4f ns at %s" $mode $corner $check $slack $pin]
}
close $channel
flow::say "wrote $figures"

# Measure the clock insertion
# Each sink's insertion is the arrival of the rising edge at its clock pin, counted from the clock's source
# port and taken without derates, as the flat clock report takes it. The latency report is not used,
# because it adds a generated clock's source latency to a network latency that already holds it.
unset_timing_derate
set mode_clocks [all_clocks]
if {![llength $mode_clocks]} {
  error "$mode defines no clock"
}

# Collect the sinks
# Flop and SRAM clock pins count, and at the top the lanes' clock pins. Clock gates and lockup latches are
# left out.
set sinks {}
set skipped [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*df* $master] || [string match RM_IHPSG13_* $master] || $master eq "lsync_lane"} {
    lappend sinks $pin
  } elseif {[string match sg13g2_dll* $master] || [string match sg13g2_slgcp* $master]} {
    dict incr skipped $master
  } else {
    error "[get_full_name $pin] is a clock pin of $master, which is no flop, SRAM, lane, latch or clock gate"
  }
}
flow::say "[llength $sinks] clock sinks, left out: [expr {[dict size $skipped] ? $skipped : "none"}]"

# Find where each clock starts
# A clock from a port starts there. A generated clock starts at its divider or gate output, where its
# arrival must already hold its master's, so that its sinks count the path to the gate once.
set clock_start [dict create]
foreach clock $mode_clocks {
  set sources [$clock sources]
  if {[llength $sources] != 1} {
    error "[get_name $clock] has [llength $sources] sources, expected one"
  }
  dict set clock_start [get_name $clock] [get_full_name [lindex $sources 0]]
}

# Time each sink
# A sink's clocks are read before its arrival, because an arrival query in a session whose clock network is
# not yet built crashes the timer.
set timed [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "$name carries [llength $clocks] clocks ([join $clocks {, }]) in $mode, expected one"
  }
  set clock [lindex $clocks 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "$name has no arrival of $clock"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "$name has no clock path"
  }
  set start [get_full_name [lindex [$path pins] end]]
  if {$start ne [dict get $clock_start $clock]} {
    error "the $clock path to $name starts at $start, not at the clock's source [dict get $clock_start $clock]"
  }
  dict lappend timed $clock [list $name $early $late]
}

# Check each source
# A clock defined on an inner pin without a master would leave out the path from the port.
set clock_through [dict create]
foreach clock $mode_clocks {
  set name [get_name $clock]
  set start [dict get $clock_start $name]
  if {![$clock is_generated]} {
    if {[llength [get_ports -quiet $start]] != 1} {
      error "$name starts at $start, which is no port, and has no master clock"
    }
    set port_arrival [get_property [sta::get_port_pin [get_ports $start]] arrival_max_rise]
    if {abs($port_arrival) > 0.0005} {
      error "$name arrives at its port $start at $port_arrival ns, expected its edge at 0"
    }
    dict set clock_through $name [list - - - -]
    continue
  }

  # Follow a generated clock back through its divider or gate
  set source [lindex [$clock sources] 0]
  set inputs {}
  set edges [[lindex [$source vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set from [$edge from_pin]
    if {[llength [get_property $from clocks]]} {
      lappend inputs $edge
    }
  }
  $edges finish
  if {[llength $inputs] != 1} {
    error "$name at $start is reached by [llength $inputs] clocked inputs, expected one"
  }
  set edge [lindex $inputs 0]
  set input [$edge from_pin]
  set input_name [get_full_name $input]
  set masters [lmap master [get_property $input clocks] {get_name $master}]
  if {[llength $masters] != 1} {
    error "$input_name carries [llength $masters] clocks ([join $masters {, }]), expected the master of $name"
  }
  set master [lindex $masters 0]
  set master_clock [get_clocks $master]
  if {abs([lindex [$clock waveform] 0] - [lindex [$master_clock waveform] 0]) > 1e-13} {
    error "$name does not rise with its master $master, so its arrival holds an edge shift"
  }
  set input_path [sta::vertex_worst_arrival_path_rf [lindex [$input vertices] 0] rise max]
  set input_start [get_full_name [lindex [$input_path pins] end]]
  if {$input_start ne [dict get $clock_start $master]} {
    error "the $master path to $input_name starts at $input_start, not at [dict get $clock_start $master]"
  }

  # Add the divider or gate delay to the master's arrival
  set expected ""
  foreach arc [$edge timing_arcs] {
    if {[$arc to_edge_name] ne "rise"} {
      continue
    }
    set arrival [get_property $input arrival_max_[$arc from_edge_name]]
    set delay [expr {[$edge arc_delay $arc [sta::cmd_scene] max] * 1e9}]
    if {$expected eq "" || $arrival + $delay > $expected} {
      set expected [expr {$arrival + $delay}]
      set gate_delay $delay
      set master_arrival $arrival
    }
  }
  if {$expected eq ""} {
    error "no arc raises $start from $input_name"
  }
  set source_arrival [get_property $source arrival_max_rise]
  if {abs($source_arrival - $expected) > 0.0005} {
    error [format "%s arrives at %s at %.4f ns, but its master %s arrives at %s at %.4f ns and the arc adds %.4f ns" \
      $name $start $source_arrival $master $input_name $master_arrival $gate_delay]
  }
  flow::say [format "insertion %-6s %-16s %-9s counted once: %s %.4f ns at %s, plus %.4f ns to %s" \
    $mode $corner $name $master $master_arrival $input_name $gate_delay $start]
  dict set clock_through $name [list $master $input_name [format %.4f $master_arrival] [format %.4f $source_arrival]]
}

# Write each clock's range
set channel [open [flow::env HANDOFF_INSERTION] w]
puts $channel [join {mode corner clock sinks min_ns max_ns earliest latest master gate_input master_at_gate_ns source_ns} \t]
foreach clock $mode_clocks {
  set name [get_name $clock]
  if {![dict exists $timed $name]} {
    error "$name reaches no sink in $mode"
  }
  set members [dict get $timed $name]
  set earliest [lindex [lsort -real -index 1 $members] 0]
  set latest [lindex [lsort -real -index 2 $members] end]
  set low [lindex $earliest 1]
  set high [lindex $latest 2]
  puts $channel [join [list $mode $corner $name [llength $members] [format %.4f $low] [format %.4f $high] \
    [lindex $earliest 0] [lindex $latest 0] {*}[dict get $clock_through $name]] \t]
  flow::say [format "insertion %-6s %-16s %-9s %5d sinks %7.4f to %7.4f ns" \
    $mode $corner $name [llength $members] $low $high]
}
close $channel
flow::say "wrote [flow::env HANDOFF_INSERTION]"
