# Lane detailed route

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners [flow::env FLOW_SDC] 1
set_routing_layers -signal $route_layer_bottom-$route_layer_top
set_routing_layers -clock $clock_layer_bottom-$route_layer_top

# Route
# A call that leaves violations is followed by another, which goes on from its wires. The SRAM's middle
# pins (addresses, BIST ties and clock) are the last to close. The router cures antennas only once the
# route is clean.
for {set round 1} {1} {incr round} {
  detailed_route -bottom_routing_layer $route_layer_bottom -top_routing_layer $route_layer_top \
    -output_drc [report_path route_drc.rpt] -verbose 1
  set violations [route_violations [report_path route_drc.rpt]]
  flow::say "detailed route round $round leaves $violations violations"
  if {$violations == 0 || $round == $route_rounds} {
    break
  }
}

# Fill the rows
# Plain fill only, because the kit's decap cells break rule M1.b beside routed Metal1.
filler_placement $fill_cells
global_connect
require_supplies
check_placement -verbose

# Check the route
# The hook runs the router's own check again with the fill in place.
flow::hook detail_route
set antenna_nets [check_antennas -report_file [report_path antenna_route.rpt]]
flow::say "$antenna_nets nets break antenna rules after routing"

save_stage -netlist
