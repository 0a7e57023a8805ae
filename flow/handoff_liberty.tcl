# Hand-off timing view of one corner

source [file join [file dirname [info script]] common stage.tcl]

set top [flow::env FLOW_TOP]
set corner [flow::env HANDOFF_CORNER]
set target [flow::env HANDOFF_LIBERTY]

# Load the views of this corner alone
# With several corners loaded the fast view would take the slow corner's clock-to-output.
foreach lib [flow::env HANDOFF_LIBS] {
  read_liberty $lib
}
read_verilog [flow::env HANDOFF_NETLIST]
link_design $top
read_spef [flow::env HANDOFF_SPEF]
flow::say "loaded $top at $corner"

# Read the constraints without drivers and case analysis
# The SDC's buf_8 on the clock port would otherwise enter every arc, while at the next level up its own cells
# drive the pins. Case analysis is left out so that one view serves both modes and keeps the scan arcs.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_case_analysis {}
proc set_case_analysis {args} {}
read_constraints [flow::env HANDOFF_SDC]

# Write the view
set library ${top}_$corner
write_timing_model -library_name $library -cell_name $top $target.part
file rename -force $target.part $target
flow::say "wrote $target"
