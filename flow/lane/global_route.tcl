# Lane global route

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners [flow::env FLOW_SDC] 1
set_routing_layers -signal $route_layer_bottom-$route_layer_top
set_routing_layers -clock $clock_layer_bottom-$route_layer_top

# Reserve routing capacity
# Metal2 and Metal1 keep the most for pin access. Metal4 has no pins or straps in the core and keeps little.
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route
global_route -congestion_report_file [report_path congestion.rpt] -allow_congestion -verbose
estimate_parasitics -global_routing
foreach scene {slow fast} {
  flow::say "global route $scene: setup [worst_slack $scene max], hold [worst_slack $scene min] before repair"
}

# Repair on routed wires
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement

# Route again
# A full route after the repairs ends with less overflow than an incremental one.
global_route -congestion_report_file [report_path congestion_repaired.rpt] -allow_congestion

# Repair antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
set antenna_nets [check_antennas -report_file [report_path antenna_global_route.rpt]]
flow::say "$antenna_nets nets break antenna rules after repair"

# Check the route
check_placement -verbose
global_connect
require_supplies
estimate_parasitics -global_routing
report_clock_budget [report_path global_route_clock.rpt]
report_corner_slack [report_path global_route_slack.rpt]
report_design_area

save_stage
