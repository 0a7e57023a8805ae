# Lane shift-mode hold

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Open in shift mode
# scan_clk drives the same tree as clk_dev while shifting, so the shift paths between flops only need their
# hold checked and padded, at both corners.
load_corners
read_db [flow::env FLOW_INPUT]
set ::clock_tree_built 1
read_constraints [flow::env SHIFT_SDC]
load_parasitic_model
set_dont_use $place_dont_use
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement
flow::say "opened [flow::env FLOW_INPUT] in shift mode"

# Repair hold
foreach scene {slow fast} {
  flow::say "shift hold before repair at $scene: [worst_slack $scene min]"
}
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
global_connect
require_supplies

estimate_parasitics -placement
report_corner_slack [report_path shift_hold_slack.rpt]

save_stage
