# Top settings

# Floorplan
set lane_master lsync_lane
set lane_count 4
set lane_channel 20.0
set lane_channel_limit 30.0

# The clock channel holds the block-time landing registers, the lane ends of every pipeline, the clock trunk
# and taps, and carries about 390 nets east-west under lane 0 to the register bank. Metal3 and Metal5 give
# 3.8 usable tracks per um there, so a quarter of them stays spare at 140 um. At 80 and 100 um they were full.
set clock_channel 140.0
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Each lane's data lands in the bank channel under its own pins, so the columns carry no more than a few
# dozen wires and keep the plan's 20 um.
set bank_column_channel 20.0

# The bank channel holds the whole corner turn, whose rotation and read multiplexers take about 4,000
# repair buffers on top of its 930 cells, about 180,000 um2 in all. At the plan's 70 um it overflowed into
# the south strip, and its wires to the SRAM pins crossed set B. The south strip keeps only the
# south-west cluster and the beamformer pins.
set bank_channel 140.0

# The west strip is the one way north for the clock trunk, the pipelines from the south-west corner and the
# register port beside its pins. At 70 um the wires there and over the west end of set A overflowed.
set west_strip 140.0
set east_strip 10.0
set south_strip 80.0
set core_margin 10.0
set macro_halo 5.0

# The rows above the lane row hold the input buffers of the lane pins. Less than 20 um leaves no row there
# once the rows are cut at the lanes.
set north_strip 20.0

# Row pieces narrower than this are dropped after the rows are cut at the blocks. The 10 um pieces left in
# the lane and SRAM column channels would hold cells whose rails reach no TopMetal1 strap.
set row_min_width 20.0

# Routing
set route_layer_bottom Metal1
set route_layer_top TopMetal2
set track_pitches {}
set cell_grid_layer_top Metal5

# Corner-turn orientations
# Set A has its pins on the bottom edge as drawn, and set B is mirrored so that its pins face up into the
# same bank channel.
set bank_orientation_a R0
set bank_orientation_b MX

# Placement regions
set corner_units {u_clocks/* u_sysref/* u_sync_out/*}
set corner_cluster_span 250.0
set register_bank_units {u_reg_bank/* u_ct_write/block_time*}
set bank_channel_units {u_ct_write/* u_ct_read/* u_bank_*}
set bank_channel_exclude {*block_time*}
set bank_channel_rounds 6
set bank_channel_net_limit 16
set register_bank_height 400.0
set block_time_units {u_ct_write/block_time*}
set landing_logic_levels 2

# Each lane's data and valid registers stand in the bank channel under its output pins, so that each bit
# crosses set A once on a two-pin net. Its time registers stay in the clock channel under the lane.
set landing_data_pins {out_data* out_valid}
set landing_time_pins {out_time*}
set landing_margin 10.0
set landing_height 30.0

# Pins by interface edge
set pin_layer_vertical {Metal2 Metal4}
set pin_layer_horizontal Metal3
set pins_lane {lane*}
set pins_corner_south {clk_dev clk_mgmt scan_clk rst_dev_n rst_mgmt_n sysref sync_n}
set pins_corner_west {scan_en scan_mode scan_in* scan_out*}
set pins_south {bf_*}
set pins_west {reg_*}
set corner_pin_span 150.0
set south_pin_window 400.0

# Power grid
set supply_power VDD
set supply_ground VSS
set rail_layer Metal1
set strap_layer_low Metal5
set strap_layer_mid TopMetal1
set strap_layer_top TopMetal2
set strap_width_low 1.8
set strap_width_mid 2.2
# TopMetal2 straps stay under 5 um, because wider metal needs 5 um of spacing on runs over 50 um and left
# TopMetal2 no long signal track.
set strap_width_top 4.0
set strap_pitch_low_rows 20
set strap_pitch_mid 75.0
set strap_pitch_top 40.0

# Straps over a corner-turn SRAM are closer than in the core, so that each macro, 118.78 um high, gets three
# Metal5 straps of each net across its Metal4 supply pins instead of one or two. TopMetal1 is the only
# layer on which wires cross the SRAM rows north to south, so its straps there are twice as far apart as in
# the core.
set bank_strap_width_low 1.8
set bank_strap_pitch_low 40.0
set bank_strap_width_mid 2.2
set bank_strap_pitch_mid 150.0

# Scan
set clock_gate_cell sg13g2_slgcp_1
set scan_flop sg13g2_sdfrbp_1
set scan_flop_sources {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set scan_chains 4
set scan_first_chain 16
set scan_lockup_latch sg13g2_dllrq_1
set scan_tie_high sg13g2_tiehi
set scan_out_gate sg13g2_and2_1
set scan_enable_buffer sg13g2_buf_4
set scan_tie_suffix out
set scan_lockup_suffix out

# The scan output gates drive their ports directly, and the repair on the routed wires gives each of these
# ports a buffer of its own.
set scan_port_buffer {}
set scan_fanout 8
set scan_band_height 40.0

# A chain must not end on the first stage of a synchronizer, because the scan output would then be a second
# reader of a metastable node.
set scan_synchronizer_inputs {*stage1 *stage1$*}

# Placement
set place_density 0.60
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_separation 1.0
set place_setup_margin 0.0

# Repairs may size cells, but every flop stays the one scan flop and no latch or clock gate is added.
set place_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# Timing report
set report_path_count 10

# Lane pipelines
# Control and configuration pins of each lane, whose registers are placed along their routes, the names of
# the stages that serve all lanes, and the rule of a register at least every millimetre.
set pipeline_lane_pins {rst_n div_phase* sysref_pulse link_sync_n cfg_valid cfg_write cfg_addr* cfg_wdata* sync_req cfg_rvalid cfg_rdata*}
set pipeline_shared_pattern {*_shared*}
set pipeline_lane_stages {*_lane*}
set pipeline_lane_offsets {15.0}
set pipeline_hop_limit 1000.0

# Gates up to this many levels from a stage, with no other neighbours, move with the stages.
set pipeline_follow_depth 4

# Clock tree
# The trunk and H-tree are placed buffers, and the tree builder works below their taps. Delay cells for
# matching are listed with their rough slow-corner delay, largest first.
set clock_mgmt_mux {*u_clk_mgmt_mux*}
set trunk_buffer sg13g2_buf_16
set trunk_spacing 350.0
set trunk_layers Metal4-TopMetal1
set leaf_buffer sg13g2_buf_8
set leaf_offset 12.0
set match_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_buf_2 0.1}
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.1
set cts_max_slew 0.2
set cts_setup_margin 0.05

# SRAM inputs need up to 1.38 ns of hold at slow clock slews, and a 0.1 ns margin covers what the estimate
# misses before routing.
set cts_hold_margin 0.1

# Shift paths run between matched trees, so they keep only the plain hold margin.
set shift_hold_margin 0.03

# Global route
# Metal2 loses most capacity, because the cell pins and the SRAMs' pin edges crowd it. TopMetal1 and
# TopMetal2 keep 30% and 10% back for the wide spacing and the straps that the gcell count misses. At 0%
# the global route showed no TopMetal1 overflow while the detailed route left 3,300 TopMetal1 spacing and
# short violations over set A.
set route_layer_adjustments {Metal1 0.2 Metal2 0.2 Metal3 0.15 Metal4 0.1 Metal5 0.2 TopMetal1 0.3 TopMetal2 0.1}
set route_setup_margin 0.05
set route_hold_margin 0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Detailed route and fill
# Decap cells break rule M1.b, so the rows are filled with plain fill cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The router is given time to finish, and the run is judged on its finished result.
set route_time_limit 5400

# Repair on the routed wires
# Shift hold between the clk_mgmt and clk_dev trees is repaired again on the extracted route.
set eco_setup_margin 0.02
# Hold into the lanes is repaired against the lane's timing view, which flat timing of run 007 found 12 ps
# optimistic on the lane inputs in shift at the fast corner, so the margin covers that twice over.
set eco_hold_margin 0.06

# The router's extraction is nominal, while sign-off raises wire capacitance by 12% at the slow corner and
# reads more resistance on long wires: a 1 mm scan input net read 0.46 ns here and 0.71 ns in sign-off. Slew
# is therefore repaired to 65% of its limit. Every port keeps a buffer of its own.
set eco_slew_margin 35
set eco_cap_margin 15
set port_buffer sg13g2_buf_4
set clock_ports {clk_dev clk_mgmt scan_clk}

# Sizes that a lane's clock leaf may take to bring the lane pins level after routing
set lane_leaf_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_16}

# Antennas left by the detailed route are repaired on its wires and routed again within this bound.
set antenna_route_time_limit 90

# Speed grade
# A grade other than the release's reads its own settings last, and they replace what they name.
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  source $::env(FLOW_GRADE_SETTINGS)
}
