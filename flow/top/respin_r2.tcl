# Top settings, release 2.0

# Spare cells
# The top's logic lies in channels 140 um high and in a row of lane input buffers along the north edge, so
# a wider spacing keeps the count within the area allowed. Groups go where logic cells lie beyond 250 um of
# every group, and after legalization every logic cell is within 280 um of a spare of each kind
# (specification, Full-layer respin, Spare cells).
set spare_spacing_target 250.0
set spare_spacing 280.0
set spare_cells {inv1 sg13g2_inv_2 inv2 sg13g2_inv_2 buf sg13g2_buf_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2
  aoi21 sg13g2_a21oi_1 mux2 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_clock_tree {gate *u_clk_dev_mux*}

# The spares and their ties may take 3% of release 1.3's 331,237 um2 of routed standard cells.
set spare_area_limit 9937.0

