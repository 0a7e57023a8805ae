# Lane placed timing

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement

# Summarize each path group
# Each clock has its group, and recovery checks on the asynchronous resets have one of their own.
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups asynchronous
set summary {}
foreach name $groups {
  set figures [path_group_figures $name]
  if {![llength $figures]} {
    lappend summary [format "%-12s no paths" $name]
    continue
  }
  lappend summary [format "%-12s WNS %7.3f ns  TNS %9.3f ns  failing %5d  from %s to %s" $name {*}$figures]
}

write_timing_report "Placed setup timing at the slow corner, placement parasitics, ideal clocks" \
  $summary $report_path_count
