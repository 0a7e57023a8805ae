# Top settings, release 2.0

# Spare cells
# The top's logic lies in channels 140 um high and in four clusters of lane input buffers along the north
# edge, and the trees and repair later put cells where no logic stood at stitching, in the north and east
# strips and the south strip's last row, up to 453 um from a group (run 024). The groups therefore cover
# every row, not only the logic, at a spacing of 270 um, and every logic cell is within 300 um of a spare of
# each kind after legalization (specification, Full-layer respin, Spare cells).
set spare_spacing_target 270.0
set spare_cover_rows 1
set spare_spacing 300.0
set spare_cells {inv1 sg13g2_inv_2 inv2 sg13g2_inv_2 buf sg13g2_buf_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2
  aoi21 sg13g2_a21oi_1 mux2 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_clock_tree {gate *u_clk_dev_mux*}

# The spares and their ties may take 3% of release 1.3's 331,237 um2 of routed standard cells.
set spare_area_limit 9937.0

# Routing tracks
# TopMetal1 is the one layer that crosses the SRAM rows north to south. The kit's routing view puts its tracks
# 2.28 um apart, but a wire of 1.64 um and its spacing of 1.64 um take 3.28 um, and the global router, which
# counts wires by their width on those tracks, kept 30% in reserve and so allowed one wire in a 7.2 um gcell
# column: a lane's data bit and another net in one column overflowed it along the whole SRAM (run 020).
# Tracks at the wire pitch let the router count the real two wires a column, with a 10% reserve.
set track_pitches {TopMetal1 3.28}
set route_layer_adjustments {Metal1 0.2 Metal2 0.2 Metal3 0.15 Metal4 0.1 Metal5 0.2 TopMetal1 0.1 TopMetal2 0.1}

# Lane pipelines
# Every configuration chain ran east along one line 15 um under the lanes, where the last stages stand, and
# the gcell rows there overflowed by a track under lanes 1 and 2 (runs 019 to 021). With a quarter of the
# chains still on that line, beside the lanes' own pin wires, two such edges were left (run 024). The chains
# of a lane now end at four depths, 20 um apart, from 35 um down.
set pipeline_lane_offsets {35.0 55.0 75.0 95.0}
