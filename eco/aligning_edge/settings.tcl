# Boundary correction settings

# Registers
# The strobe is high in the cycle before each boundary of the alignment in force. The align register loads
# the aligning edge, so its D net carries that edge.
set edge_strobe_register u_sysref/mf_last
set edge_align_register u_sysref/align

# Spares
set edge_gate sg13g2_nor2_2
set spare_prefix eco_edge
set spare_reports edge
