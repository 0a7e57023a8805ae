# Placement helpers

# Buffer the ports and split the ties
# Ports under case analysis, such as scan_en and scan_mode, are left alone here and get their trees at
# scan stitching. Flops without a reset have RESET_B tied high, and timing-driven placement builds buffer trees
# on a shared tie, whose slew no repair sees because constant nets are not timed (0.98 ns at the slow corner
# on the top's register port and bank). Every tie load therefore gets its own tie cell, which follows it
# through placement.
proc buffer_ports_and_ties {tie_cells separation} {
  buffer_ports
  foreach {cell port} $tie_cells {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $separation $library/$cell/$port
  }
}

# Repair and legalize
# Repairs run on placement wires, and the cells that they add are legalized before the supplies are joined.
proc repair_and_legalize {setup_margin} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}

# Report placement timing
proc report_placed_timing {} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}
