# Top detailed route

source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners [flow::env FLOW_SDC] 1
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# Route with a time limit
# The router stops at the limit, or once the stop file exists, and leaves its last violations in the report.
file delete [report_path stop_route]
detailed_route -output_drc [report_path route_drc.rpt] -verbose 1 -droute_time_limit $route_time_limit \
  -droute_stop_file [report_path stop_route]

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
