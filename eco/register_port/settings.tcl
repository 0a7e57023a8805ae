# Register port ECO settings

# Rebuild the read data multiplexers in place
# The 32 reg_rdata multiplexers change only their select. Each new cone stands where the old one stood, and
# the read data nets keep their wires, so the incremental route redraws only their ends. With the new gates
# at the middle of their registers and every changed net unrouted, the global route of the 200 MHz top
# crossed 20 gcell edges over their adjusted capacity beside the register port.
set eco_place_at_old_driver 1
set eco_keep_wires 1
