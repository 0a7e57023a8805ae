# Top detailed route

source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

open_corners [flow::env FLOW_SDC] 1
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# Route with a time limit
# The router stops at the limit that a hook sets, or once the stop file exists, and leaves its last
# violations in the report.
file delete [report_path stop_route]
set route_options {}
if {[llength [info commands hook_route_options]]} {
  set route_options [hook_route_options $route_time_limit]
}
detailed_route -output_drc [report_path route_drc.rpt] -verbose 1 -droute_stop_file [report_path stop_route] {*}$route_options

# Count what the router left
set channel [open [report_path route_drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
flow::say "router violations after detailed routing: $violations"

# Fill the rows
filler_placement $fill_cells
global_connect
require_supplies
check_placement -verbose

save_stage
