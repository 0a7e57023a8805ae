# Hand-off netlist and layout check

source [file join [file dirname [info script]] common stage.tcl]
source [flow::env FLOW_SETTINGS]

set out_dir [flow::env HANDOFF_DIR]
set top [flow::env FLOW_TOP]

# Load the routed level
read_db [flow::env FLOW_INPUT]
flow::say "opened [flow::env FLOW_INPUT]"

# Write the netlist
# Fill cells carry no logic and have no timing view, so they are left out as in the flow's own netlist.
write_verilog -remove_cells $fill_cells $out_dir/$top.v
flow::say "wrote $out_dir/$top.v"

# Check the wires
# The router's extraction stops on a short or an open, and the hand-off stops with it. Its result is not
# handed off, because the parasitics come from sign-off's extractor (flow/handoff_extract.tcl).
extract_parasitics -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
flow::say "the routed wires extract without faults"
