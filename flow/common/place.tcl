# Placement helpers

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
