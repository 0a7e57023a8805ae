# Shift-mode hold

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Open in shift mode
# scan_clk drives the functional trees through the root multiplexers while shifting, so every shift path is
# a path of one clock whose hold depends on how well the trees are matched. Only hold is checked and padded,
# at both corners.
open_corners [flow::env SHIFT_SDC] 1
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement

# Repair hold
foreach scene {slow fast} {
  flow::say "shift hold before repair at $scene: [worst_slack $scene min]"
}
repair_timing -hold -hold_margin $shift_hold_margin
legalize_and_connect

estimate_parasitics -placement
report_corner_slack [report_path shift_hold_slack.rpt]
report_design_area

save_stage
