# Lane global placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# Buffer the ports
# Ports under case analysis (scan_en, scan_mode) are left alone here and get their trees at scan stitching.
buffer_ports

# Give every tie load its own tie cell
# Flops without a reset have RESET_B tied high, and one shared tie would get a buffer tree spanning the
# lane from timing-driven placement. Constant nets are not timed, so the repairs never see the slew on such
# a tree. The ties follow their loads through placement.
foreach {cell port} $tie_cells {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

global_placement -timing_driven -routability_driven -density $place_density

# Legalize
# The stitching orders flops by where they stand, and the cells that placement added last may still
# overlap the SRAM halo.
detailed_placement

# Report placement timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
