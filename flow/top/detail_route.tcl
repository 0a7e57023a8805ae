# Top detailed route

source [file join [file dirname [info script]] .. common stage.tcl]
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

flow::say "router violations after detailed routing: [route_violations [report_path route_drc.rpt]]"

# Repair antennas on the routed wires
# The router cures antennas only on a clean route, so the nets left over the ratio get diodes here and
# are routed again within a short bound.
set antenna_nets [check_antennas -report_file [report_path antenna_route.rpt]]
flow::say "$antenna_nets nets break antenna rules after detailed routing"
if {$antenna_nets > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  set route_options {}
  if {[llength [info commands hook_route_options]]} {
    set route_options [hook_route_options $antenna_route_time_limit]
  }
  detailed_route -output_drc [report_path route_drc.rpt] -verbose 1 -droute_stop_file [report_path stop_route] {*}$route_options
  flow::say "router violations after the antenna repair: [route_violations [report_path route_drc.rpt]]"
  set antenna_nets [check_antennas -report_file [report_path antenna_route.rpt]]
  flow::say "$antenna_nets nets break antenna rules after the antenna repair"
}

# Fill the rows
filler_placement $fill_cells
global_connect
require_supplies
check_placement -verbose

save_stage
