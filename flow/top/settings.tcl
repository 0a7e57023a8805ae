# Top settings

# Floorplan
set lane_master lsync_lane
set lane_count 4
set lane_channel 20.0
set lane_channel_limit 30.0
set clock_channel 40.0
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_column_channel 20.0
set bank_channel 70.0
set west_strip 70.0
set east_strip 10.0
set south_strip 120.0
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
set cell_grid_layer_top Metal5

# Corner-turn orientations
# Set A has its pins on the bottom edge as drawn, and set B is mirrored so that its pins face up into the
# same bank channel.
set bank_orientation_a R0
set bank_orientation_b MX

# Placement regions
set corner_units {u_clocks/* u_sysref/* u_sync_out/*}
set corner_cluster_span 250.0
set register_bank_units {u_reg_bank/*}
set register_bank_height 400.0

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
set strap_width_top 6.0
set strap_pitch_low_rows 20
set strap_pitch_mid 75.0
set strap_pitch_top 40.0

# Straps over a corner-turn SRAM are closer than in the core, so that each macro, 118.78 um high, gets about
# six Metal5 straps of each net across its Metal4 supply pins instead of one or two.
set bank_strap_width_low 1.8
set bank_strap_pitch_low 20.0
set bank_strap_width_mid 2.2
set bank_strap_pitch_mid 40.0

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
set scan_fanout 8
set scan_band_height 40.0

# A chain must not end on the first stage of a synchronizer, because the scan output would then be a second
# reader of a metastable node.
set scan_synchronizer_inputs {*stage1 *stage1$*}

# Placement
set place_density 0.60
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
set pipeline_lane_offset 15.0
set pipeline_hop_limit 1000.0
