# Lane clock tree

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners [flow::env FLOW_SDC] 0
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement

# Check the clock gate
# The clk_half gate stands at the root of the tree, beside the clock pin, so both branches share the trunk.
set gate [get_cells -hierarchical -filter "ref_name == $clock_gate_cell" $clock_half_gate]
if {[llength $gate] != 1} {
  error "expected one clk_half gate, found [llength $gate]"
}
flow::say "clk_half gate [get_full_name $gate]"

# Build the tree
# IHP's fanout limit of 8 holds on clock nets too, so no cluster may be larger. The hook adds the tool's
# own bounds on skew and sink slew from cts_max_skew and cts_max_slew.
set cts_tool_options {}
flow::hook clock_tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none {*}$cts_tool_options

# Take the port budgets from the tree
set ::clock_tree_built 1
read_constraints [flow::env FLOW_SDC]
estimate_parasitics -placement
repair_clock_tree $cts_setup_margin $cts_hold_margin

save_stage
