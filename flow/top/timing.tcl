# Top placed timing

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement

# Summarize each clock
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set figures [path_group_figures $name]
  if {![llength $figures]} {
    lappend summary [format "%-10s no constrained paths" $name]
    continue
  }
  lappend summary [format "%-10s WNS %7.3f ns  TNS %9.3f ns  failing %5d  from %s to %s" $name {*}$figures]
}

write_timing_report \
  "Placed setup timing at the slow corner, placement parasitics, ideal clocks, lanes by their timing views" \
  $summary $report_path_count
