# Placed timing helpers

# Measure a path group
# Failing endpoints are listed once each, so their slacks add up to the group's total negative slack. The
# result is empty for a group without paths.
proc path_group_figures {name} {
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
    return {}
  }
  return [list [expr {$wns * 1e9}] $tns $count $start $end]
}

# Write the report
proc write_timing_report {heading summary path_count} {
  set channel [open [report_path timing.rpt.part] w]
  puts $channel $heading
  puts $channel ""
  foreach line $summary {
    puts $channel $line
  }
  puts $channel ""
  close $channel
  foreach line $summary {
    flow::say $line
  }
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> [report_path timing.rpt.part]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_path timing.rpt.part]
  file rename -force [report_path timing.rpt.part] [report_path timing.rpt]
  flow::say "wrote [report_path timing.rpt]"
}
