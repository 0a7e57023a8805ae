# Top placed timing

source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement

# Summarize each clock
# Failing endpoints are listed once each, so their slacks add up to the clock's total negative slack.
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set failing [report_path failing_$name.json]
  report_checks -path_group $name -path_delay max -format json -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 > $failing
  set channel [open $failing]
  set text [read $channel]
  close $channel
  set tns 0.0
  set count 0
  foreach {match slack} [regexp -all -inline {"slack": ([-+0-9.eE]+)} $text] {
    set tns [expr {$tns + $slack * 1e9}]
    incr count
  }

  set worst [report_path worst_$name.json]
  report_checks -path_group $name -path_delay max -format json -group_path_count 1 > $worst
  set channel [open $worst]
  set text [read $channel]
  close $channel
  if {![regexp {"startpoint": "([^"]*)"} $text -> start] || ![regexp {"endpoint": "([^"]*)"} $text -> end] || \
      ![regexp {"slack": ([-+0-9.eE]+)} $text -> wns]} {
    lappend summary [format "%-10s no constrained paths" $name]
    continue
  }
  lappend summary [format "%-10s WNS %7.3f ns  TNS %9.3f ns  failing %5d  from %s to %s" \
    $name [expr {$wns * 1e9}] $tns $count $start $end]
}

# Write the report
set channel [open [report_path timing.rpt.part] w]
puts $channel "Placed setup timing at the slow corner, placement parasitics, ideal clocks, lanes by their timing views"
puts $channel ""
foreach line $summary {
  puts $channel $line
}
puts $channel ""
close $channel
foreach line $summary {
  flow::say $line
}
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> [report_path timing.rpt.part]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_path timing.rpt.part]
file rename -force [report_path timing.rpt.part] [report_path timing.rpt]
flow::say "wrote [report_path timing.rpt]"
