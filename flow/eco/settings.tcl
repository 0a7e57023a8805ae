# ECO settings

# Placement of new cells
# A cell whose inputs all come from drivers within this span of their middle stands beside them.
set eco_source_span 50.0

# Other gates settle among their neighbours over these rounds, within this margin of the changed registers.
# Nets with more pins than the limit pull on nothing.
set eco_place_rounds 20
set eco_reach_margin 150.0
set eco_fanout_limit 16

# Repair on the routed wires
# Sign-off's extraction read the released top's setup 0.1 ns worse than the router's, so the new logic is
# repaired to that margin. Hold keeps the release's margin.
set eco_repair_setup_margin 0.1
set eco_repair_rounds 3
