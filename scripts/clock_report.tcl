# Clock insertion and crossing skew

set check_name clock_report
source [file join [file dirname [info script]] flat_timing.load.tcl]

set corner [setting CHECK_CORNER]
set section [setting CHECK_REPORT]
set insertion_limit 5.1
set skew_limit 0.6
set domains {clk_dev clk_half clk_qtr clk_mgmt}
set divided {clk_half clk_qtr}

set lanes [load_flat_netlist]
load_flat_parasitics $lanes
load_flat_constraints func
set sources [join [list [setting CHECK_TOP_NETLIST] [setting CHECK_LANE_NETLIST] [setting CHECK_TOP_SPEF] \
  [setting CHECK_LANE_SPEF]] ,]

# Propagate every clock without derates
# The figures are the corner's own arrivals. On-chip variation is left to sign-off's timing.
set_propagated_clock [all_clocks]
unset_timing_derate
if {![setting CHECK_PROPAGATED]} {
  say "a level has no clock tree yet, so these figures only test the report"
}

# Collect the functional sinks
# Flops and SRAM clock pins count. Clock gates and lockup latches are left out.
set sink_domain [dict create]
set sink_arrival [dict create]
set instance_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {![string match RM_IHPSG13_* $master] && ![string match sg13g2_*df* $master]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set domain ""
  foreach name [concat $divided clk_dev clk_mgmt] {
    if {$name in $clocks} {
      set domain $name
      break
    }
  }
  if {$domain eq ""} {
    error "[get_full_name $pin] has no functional clock ($clocks)"
  }
  set name [get_full_name $pin]
  dict set sink_domain $name $domain
  dict set sink_arrival $name [get_property $pin arrival_max_rise]
  dict lappend instance_sinks [get_full_name $instance] $pin
}
say "[dict size $sink_domain] functional sinks"

# Check that every lane contributes sinks
foreach lane $lanes {
  set count [dict size [dict filter $sink_domain key [get_full_name $lane]/*]]
  if {$count == 0} {
    error "[get_full_name $lane] has no clock sinks"
  }
  say "[get_full_name $lane] has $count sinks"
}

# Summarize each domain
set failed 0
set rows {}
set worst_insertion 0.0
set worst_sink ""
foreach domain $domains {
  set times [lmap {name value} [dict filter $sink_domain value $domain] {dict get $sink_arrival $name}]
  if {![llength $times]} {
    say "FAIL domain $domain has no sinks"
    incr failed
    lappend rows [list $domain 0 - - -]
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  lappend rows [list $domain [llength $times] [format %.3f $low] [format %.3f $high] [format %.3f $skew]]
  say [format "corner=%s domain=%s sinks=%d min_insertion_ns=%.3f max_insertion_ns=%.3f skew_ns=%.3f from=%s" \
    $corner $domain [llength $times] $low $high $skew $sources]
  if {$skew > $skew_limit} {
    say [format "FAIL %s skew %.3f ns is over %.1f ns" $domain $skew $skew_limit]
    incr failed
  }
  if {$high > $worst_insertion} {
    set worst_insertion $high
    dict for {name value} [dict filter $sink_domain value $domain] {
      if {[dict get $sink_arrival $name] == $high} {
        set worst_sink $name
        break
      }
    }
  }
}
say [format "corner=%s max_insertion_ns=%.3f sink=%s from=%s" $corner $worst_insertion $worst_sink $sources]
if {$worst_insertion > $insertion_limit} {
  say [format "FAIL insertion %.3f ns at %s is over %.1f ns" $worst_insertion $worst_sink $insertion_limit]
  incr failed
}

# Match a data pin to its clock pin
# A two-port SRAM has one clock per port, and its pins carry the port letter (A_DIN with A_CLK).
proc clock_pin_of {pin} {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $::instance_sinks $instance]} {
    return ""
  }
  set candidates [dict get $::instance_sinks $instance]
  if {[llength $candidates] == 1} {
    return [get_full_name [lindex $candidates 0]]
  }
  set port [string index [get_name $pin] 0]
  foreach candidate $candidates {
    if {[string index [get_name $candidate] 0] eq $port} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

proc functional_pins {instance direction} {
  set pins {}
  foreach pin [get_pins -of_objects $instance -filter "direction == $direction"] {
    if {[get_name $pin] in {SCD SCE} || [get_property $pin is_register_clock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Find every crossing pair
# Each divided-clock sink is walked back to its clk_dev launchers and forward to its clk_dev captures.
# Scan inputs are left out because they carry no functional path.
set pairs [dict create]
proc add_pair {launch capture} {
  set launch_domain [dict get $::sink_domain $launch]
  set capture_domain [dict get $::sink_domain $capture]
  if {($launch_domain eq "clk_dev") == ($capture_domain eq "clk_dev")} {
    return
  }
  if {"clk_mgmt" in [list $launch_domain $capture_domain]} {
    return
  }
  set skew [expr {[dict get $::sink_arrival $capture] - [dict get $::sink_arrival $launch]}]
  dict set ::pairs "$launch_domain to $capture_domain" [list $launch $capture] $skew
}

dict for {name domain} $sink_domain {
  if {$domain ni $divided} {
    continue
  }
  set clock_pin [get_pins $name]
  set instance [get_cells -of_objects $clock_pin]
  foreach pin [functional_pins $instance input] {
    if {[clock_pin_of $pin] ne $name} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[dict exists $sink_domain $start_name]} {
        add_pair $start_name $name
      }
    }
  }
  foreach pin [functional_pins $instance output] {
    if {[clock_pin_of $pin] ne $name} {
      continue
    }
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_name $end] in {SCD SCE}} {
        continue
      }
      set capture [clock_pin_of $end]
      if {$capture ne ""} {
        add_pair $name $capture
      }
    }
  }
}

# Summarize each crossing class
set crossing_rows {}
foreach class {"clk_dev to clk_half" "clk_half to clk_dev" "clk_dev to clk_qtr" "clk_qtr to clk_dev"} {
  if {![dict exists $pairs $class]} {
    say "FAIL no $class crossing was found"
    incr failed
    lappend crossing_rows [list $class 0 - - -]
    continue
  }
  set worst_pair {}
  set worst_skew 0.0
  dict for {pair skew} [dict get $pairs $class] {
    if {$worst_pair eq {} || abs($skew) > abs($worst_skew)} {
      set worst_pair $pair
      set worst_skew $skew
    }
  }
  set count [dict size [dict get $pairs $class]]
  lappend crossing_rows [list $class $count [format %.3f $worst_skew] {*}$worst_pair]
  say [format "corner=%s crossing=\"%s\" pairs=%d worst_skew_ns=%.3f launch=%s capture=%s from=%s" \
    $corner $class $count $worst_skew {*}$worst_pair $sources]
  if {abs($worst_skew) > $skew_limit} {
    say [format "FAIL %s skew %.3f ns is over %.1f ns" $class $worst_skew $skew_limit]
    incr failed
  }
}

# Write the corner's section
set channel [open $section.part w]
puts $channel "Corner $corner"
puts $channel ""
puts $channel [format "%-10s %7s %20s %20s %10s" Domain Sinks "Min insertion (ns)" "Max insertion (ns)" "Skew (ns)"]
foreach row $rows {
  puts $channel [format "%-10s %7s %20s %20s %10s" {*}$row]
}
puts $channel ""
puts $channel [format "Largest insertion %.3f ns at %s" $worst_insertion $worst_sink]
puts $channel ""
puts $channel [format "%-20s %7s %16s  %s" Crossing Pairs "Worst skew (ns)" "Worst pair (launch, capture)"]
foreach row $crossing_rows {
  lassign $row class count skew launch capture
  puts $channel [format "%-20s %7s %16s  %s" $class $count $skew $launch]
  if {$capture ne ""} {
    puts $channel [format "%-20s %7s %16s  %s" "" "" "" $capture]
  }
}
puts $channel ""
puts $channel [expr {$failed ? "Result at $corner: $failed limits missed" : "Result at $corner: every limit met"}]
puts $channel ""
close $channel
file rename -force $section.part $section
say "wrote $section"

if {$failed} {
  say "FAIL $corner: $failed limits missed"
  exit 1
}
say "PASS $corner"
