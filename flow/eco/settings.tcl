# ECO settings

# Placement of new cells
# A cell whose inputs all come from drivers within this span of their middle stands beside them.
set eco_source_span 50.0

# Other gates settle among their neighbours over these rounds, within this margin of the changed registers.
# Nets with more pins than the limit pull on nothing.
set eco_place_rounds 20
set eco_reach_margin 150.0
set eco_fanout_limit 16

# A gate that drives a changed register input stands where the removed cell that drove it stood, when set.
set eco_place_at_old_driver 0

# Changed start nets keep their wires for the incremental route, when set.
set eco_keep_wires 0

# A bus of new registers and the gates that feed it go to the smallest square window, up to the largest size
# here and within the radius of their target, whose free rows hold this multiple of their area. At twice
# their area the nearest such window on release 1.0.1 lay 400 um from the register bank.
set eco_bus_bin 10.0
set eco_bus_window 150.0
set eco_bus_radius 300.0
set eco_bus_room 1.5

# Repair on the routed wires
# Sign-off's extraction read the new counter's carry chain 0.18 ns slower than the router's, so setup of the
# new logic is repaired towards 0.3 ns. Hold keeps the release's margin.
set eco_repair_setup_margin 0.3
set eco_repair_rounds 3

# Settings of one ECO
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
