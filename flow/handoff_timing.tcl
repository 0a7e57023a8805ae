# Hand-off timing read-back

source [file join [file dirname [info script]] lane common.tcl]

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
# Every driver with a load must have its extracted wire, or the figures would rest on zero wires. Outputs
# that drive nothing, such as unused inverted flop outputs, have no wire to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no count of unannotated drivers in the annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the annotation report names $name, which is no pin of $top"
  }
  if {[$pin net] eq "NULL"} {
    continue
  }
  set loads 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_load] || [$other is_top_level_port]} {
      incr loads
    }
  }
  $others finish
  if {$loads} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  puts [join [lrange $unannotated 0 19] \n]
  error "[llength $unannotated] loaded drivers have no parasitics in [flow::env HANDOFF_SPEF]"
}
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

# Report the clock insertion
# Each clock's latency runs from its port to the register clock pins, the figure that the chip's clock plan
# must add to its arrival at the port. Inside a block that stands as a timing view, the view's own clock tree
# delay is added.
set channel [open [flow::env HANDOFF_INSERTION] w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_clock_latency -clock $name -include_internal_latency -digits 4]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> low high]} {
    error "no latency of $name in its report:\n$text"
  }
  set line [join [list $mode $corner $name $low $high] \t]
  puts $channel $line
  flow::say [format "insertion %-6s %-16s %-9s %7.4f to %7.4f ns" $mode $corner $name $low $high]
}
close $channel
