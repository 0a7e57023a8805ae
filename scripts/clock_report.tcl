# Clock insertion and crossing skew

set check_name clock_report
source [file join [file dirname [info script]] flat_timing.load.tcl]

set corner [setting CHECK_CORNER]
set section [setting CHECK_REPORT]
set insertion_limit 5.1
set skew_limit 0.6
set lane_pin_limit 0.1
set domains {clk_dev clk_half clk_qtr clk_mgmt}
set divided {clk_half clk_qtr}

set lanes [load_flat_netlist]
load_flat_parasitics $lanes
load_flat_constraints func

# Check that the session holds this corner alone
# With two corners loaded, a generated clock's source latency can be taken from the other corner, so each
# corner is measured in a session of its own.
set scenes [get_scenes *]
if {[llength $scenes] != 1} {
  error "[llength $scenes] timing scenes are loaded, expected one for $corner"
}
set sram_corner [string map {m40C m55C} $corner]
foreach library [get_libs *] {
  set name [get_name $library]
  if {![string match *_$corner $name] && ![string match *_$sram_corner $name]} {
    error "library $name does not belong to corner $corner"
  }
}
say "one scene, libraries of $corner only ([llength [get_libs *]])"

# Propagate every clock without derates
# The figures are the corner's own late arrivals. On-chip variation is left to sign-off's timing.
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
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set domain ""
  foreach candidate [concat $divided clk_dev clk_mgmt] {
    if {$candidate in $clocks} {
      set domain $candidate
      break
    }
  }
  if {$domain eq ""} {
    error "$name has no functional clock ($clocks)"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "$name has no clock arrival"
  }
  dict set sink_domain $name $domain
  dict set sink_arrival $name $arrival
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

set failures {}
proc miss {text} {
  lappend ::failures $text
  say "FAIL $text"
}

# Summarize each domain
set domain_rows {}
set domain_extremes {}
set worst_insertion 0.0
set worst_sink ""
foreach domain $domains {
  set members [dict keys [dict filter $sink_domain value $domain]]
  if {![llength $members]} {
    miss "domain $domain has no sinks"
    lappend domain_rows [list $domain 0 - - -]
    continue
  }
  set timed [lsort -real -index 1 [lmap name $members {list $name [dict get $sink_arrival $name]}]]
  lassign [lindex $timed 0] earliest low
  lassign [lindex $timed end] latest high
  set skew [expr {$high - $low}]
  lappend domain_rows [list $domain [llength $members] [format %.3f $low] [format %.3f $high] [format %.3f $skew]]
  lappend domain_extremes [list $domain $earliest $latest]
  say [format "corner=%s domain=%s sinks=%d min_insertion_ns=%.3f max_insertion_ns=%.3f skew_ns=%.3f earliest=%s latest=%s" \
    $corner $domain [llength $members] $low $high $skew $earliest $latest]
  if {$skew > $skew_limit} {
    miss [format "%s skew %.3f ns is over %.1f ns" $domain $skew $skew_limit]
  }
  if {$high > $worst_insertion} {
    set worst_insertion $high
    set worst_sink $latest
  }
}
say [format "corner=%s max_insertion_ns=%.3f sink=%s" $corner $worst_insertion $worst_sink]
if {$worst_insertion > $insertion_limit} {
  miss [format "insertion %.3f ns at %s is over %.1f ns" $worst_insertion $worst_sink $insertion_limit]
}

# Measure each lane's clock entry
# The lane pin is hierarchical and has no arrival of its own, so the first cell on the lane's clk_dev net
# stands for it. That cell sits at the same place in every lane, so the spread is the pins' spread.
set lane_rows {}
set entries {}
foreach lane $lanes {
  set lane_name [get_full_name $lane]
  set net [get_nets -quiet $lane_name/clk_dev]
  set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
  if {![llength $loads]} {
    error "$lane_name/clk_dev reaches no cell inside the lane"
  }
  set entry_pin ""
  set entry 0.0
  foreach load $loads {
    set arrival [get_property $load arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "[get_full_name $load] has no clock arrival"
    }
    if {$entry_pin eq "" || $arrival > $entry} {
      set entry_pin [get_full_name $load]
      set entry $arrival
    }
  }
  lappend entries $entry
  lappend lane_rows [list $lane_name [format %.3f $entry] $entry_pin]
  say [format "corner=%s lane=%s clock_entry_ns=%.3f pin=%s" $corner $lane_name $entry $entry_pin]
}
set lane_spread [expr {[tcl::mathfunc::max {*}$entries] - [tcl::mathfunc::min {*}$entries]}]
say [format "corner=%s lane_clock_spread_ns=%.3f" $corner $lane_spread]
if {$lane_spread > $lane_pin_limit} {
  miss [format "lane clock pins spread %.3f ns, over %.1f ns" $lane_spread $lane_pin_limit]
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

# Record a launch and capture pair between two domains of the clk_dev family
set pairs [dict create]
proc add_pair {launch capture} {
  set launch_domain [dict get $::sink_domain $launch]
  set capture_domain [dict get $::sink_domain $capture]
  if {$launch_domain eq $capture_domain || "clk_mgmt" in [list $launch_domain $capture_domain]} {
    return
  }
  set skew [expr {[dict get $::sink_arrival $capture] - [dict get $::sink_arrival $launch]}]
  dict set ::pairs "$launch_domain to $capture_domain" [list $launch $capture] $skew
}

# Find every crossing pair
# Each divided-clock sink is walked back to its launchers and forward to its captures, which finds the
# crossings with clk_dev and any path between clk_half and clk_qtr. Scan inputs carry no functional path.
dict for {name domain} $sink_domain {
  if {$domain ni $divided} {
    continue
  }
  set instance [get_cells -of_objects [get_pins $name]]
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
# The four crossings with clk_dev must exist. A path between clk_half and clk_qtr is reported only if one is
# found, because the lanes never see clk_qtr and the top never sees clk_half.
set crossing_rows {}
set required {"clk_dev to clk_half" "clk_half to clk_dev" "clk_dev to clk_qtr" "clk_qtr to clk_dev"}
set optional {"clk_half to clk_qtr" "clk_qtr to clk_half"}
foreach class [concat $required $optional] {
  if {![dict exists $pairs $class]} {
    if {$class in $required} {
      miss "no $class crossing was found"
      lappend crossing_rows [list $class 0 - "none found"]
    } else {
      lappend crossing_rows [list $class 0 - "no path joins them"]
      say "corner=$corner crossing=\"$class\" pairs=0"
    }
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
  say [format "corner=%s crossing=\"%s\" pairs=%d worst_skew_ns=%.3f launch=%s capture=%s" \
    $corner $class $count $worst_skew {*}$worst_pair]
  if {abs($worst_skew) > $skew_limit} {
    miss [format "%s skew %.3f ns is over %.1f ns" $class $worst_skew $skew_limit]
  }
}

# Write the corner's section
set channel [open $section.part w]
puts $channel "Corner $corner"
puts $channel ""
puts $channel [format "%-10s %7s %20s %20s %10s" Domain Sinks "Min insertion (ns)" "Max insertion (ns)" "Skew (ns)"]
foreach row $domain_rows {
  puts $channel [format "%-10s %7s %20s %20s %10s" {*}$row]
}
puts $channel ""
foreach extreme $domain_extremes {
  lassign $extreme domain earliest latest
  puts $channel [format "%-10s earliest %s" $domain $earliest]
  puts $channel [format "%-10s latest   %s" "" $latest]
}
puts $channel ""
puts $channel [format "Largest insertion %.3f ns at %s" $worst_insertion $worst_sink]
puts $channel ""
puts $channel [format "%-8s %16s  %s" Lane "Clock entry (ns)" "First cell on the lane's clk_dev net"]
foreach row $lane_rows {
  puts $channel [format "%-8s %16s  %s" {*}$row]
}
puts $channel [format "Spread of the lane clock pins %.3f ns" $lane_spread]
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
if {[llength $failures]} {
  puts $channel "Result at $corner: [llength $failures] limits missed"
  foreach failure $failures {
    puts $channel "  $failure"
  }
} else {
  puts $channel "Result at $corner: every limit met"
}
puts $channel ""
close $channel
file rename -force $section.part $section
say "wrote $section"

if {[llength $failures]} {
  say "FAIL $corner: [llength $failures] limits missed"
  exit 1
}
say "PASS $corner"
