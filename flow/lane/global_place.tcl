# Lane global placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common place.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top

buffer_ports_and_ties $tie_cells $tie_separation

global_placement -timing_driven -routability_driven -density $place_density

# Legalize
# The stitching orders flops by where they stand, and the cells that placement added last may still
# overlap the SRAM halo.
detailed_placement

report_placed_timing

save_stage
