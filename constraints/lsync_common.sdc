# Shared constraints

# Port-budget helper
source /opt/signoff/sdc.tcl

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 0.6 [current_design]

# Clock slew is held to half the data limit to keep SRAM input hold, which grows with the clock slew, within reach of padding.
set_max_transition -clock_path 0.3 [all_clocks]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
