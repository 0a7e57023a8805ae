# Lane settings, release 2.0

# Pins
# The configuration and time buses keep eight tracks between pins. At two, the placer packed 66 configuration
# pins into 32 um beside the middle window, and at the top the register bank's chains that end there
# overflowed the clock channel's horizontal tracks under lanes 1 and 2 by one track (run 019). At six they
# took 95 um and one such edge was left under lane 1 (run 020).
set pin_min_distance_tracks 8

# Scan
# Each scan input is buffered at its pin rather than at its chain head, as in the 200 MHz grade, so the pin's
# capacitance in the lane's timing view is one buffer input and not the wire across the lane.
set scan_input_buffer_at_pin 1

# Spare cells
# Groups go where logic cells lie beyond 130 um of every group, so that after legalization every logic cell
# is within 150 um of a spare of each kind (specification, Full-layer respin, Spare cells).
set spare_spacing_target 130.0
set spare_spacing 150.0
set spare_cells {inv1 sg13g2_inv_2 inv2 sg13g2_inv_2 buf sg13g2_buf_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2
  aoi21 sg13g2_a21oi_1 mux2 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_clock_tree {port clk_dev}

# The spares and their ties may take 3% of release 1.3's 294,377 um2 of routed standard cells.
set spare_area_limit 8831.0
