# Flat timing across the hierarchy

set check_name flat_timing
source [file join [file dirname [info script]] flat_timing.load.tcl]
source [file join [file dirname [info script]] flat_timing.coverage.tcl]

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set lanes [load_flat_netlist]
load_flat_parasitics $lanes
load_flat_constraints $mode

# Check that every loaded net has parasitics
set parasitic_faults [check_flat_parasitics $lanes]

# Report worst and total slack
set sources [join [list [setting CHECK_TOP_NETLIST] [setting CHECK_LANE_NETLIST] [setting CHECK_TOP_SPEF] \
  [setting CHECK_LANE_SPEF]] ,]
set failed 0
foreach {check delay} {setup max hold min} {
  set wns [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  set ends [expr {$worst eq "" ? "none,none" : "[get_full_name [get_property $worst startpoint]],[get_full_name [get_property $worst endpoint]]"}]
  say [format "mode=%s corner=%s %s_wns_ns=%.3f %s_tns_ns=%.3f worst=%s parasitics=%s from=%s" \
    $mode $corner $check $wns $check $tns $ends [setting CHECK_PARASITICS] $sources]
  if {$wns < 0} {
    incr failed
    report_checks -path_delay $delay -group_path_count 3 -format end
    report_checks -path_delay $delay -digits 3
  }
}

if {$failed || $parasitic_faults} {
  say "FAIL $mode $corner: $failed checks have negative slack, $parasitic_faults parasitics faults"
  exit 1
}
say "PASS $mode $corner"
