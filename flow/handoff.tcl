# Hand-off parasitics and netlist

source [file join [file dirname [info script]] lane common.tcl]

set out_dir [flow::env HANDOFF_DIR]
set top [flow::env FLOW_TOP]

# Load the routed top
read_lef [flow::env TECH_LEF]
read_lef [flow::env CELL_LEF]
foreach lef [flow::env MACRO_LEFS] {
  read_lef $lef
}
read_db [flow::env FLOW_INPUT]
flow::say "opened [flow::env FLOW_INPUT]"

# Extract the wires
# The platform's extraction rules hold one RC model, so one SPEF serves every corner.
source [file join [flow::env PLATFORM_DIR] setRC.tcl]
extract_parasitics -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
write_spef $out_dir/$top.spef
flow::say "wrote $out_dir/$top.spef"

# Write the netlist
write_verilog $out_dir/$top.v
flow::say "wrote $out_dir/$top.v"
