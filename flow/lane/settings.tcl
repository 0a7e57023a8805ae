# Lane settings

# Floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin_rows 2
set route_layer_bottom Metal1
set route_layer_top Metal5

# Pins by interface edge
set pin_layer_vertical {Metal2 Metal4}
set pin_layer_horizontal Metal3
set pins_north {rx_data* rx_k* rx_err*}
set pins_south_middle {clk_dev rst_n div_phase* sysref_pulse link_sync_n}
set pins_south_west {cfg_* scan_*}
set pins_south_east {out_* sync_req}

# The middle window of the south edge gives each control pin this many vertical tracks, which keeps the clock
# pin clear of the bus pins on either side.
set control_pin_tracks 8
set pin_min_distance_tracks 2

# The data and valid outputs are spread evenly along the whole south edge, outside the middle window, so that
# each of them runs straight down across the corner-turn SRAMs at the top on a TopMetal1 track of its own.
set pins_spread {out_data* out_valid}
set pin_spread_layer Metal4

# Delay-buffer SRAM
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_orientation R90
set sram_north_gap 30.0
set sram_halo 5.0
set sram_pin_halo 16.0
set sram_corner_screen_width 350.0
set sram_corner_screen_below 40.0
set sram_corner_screen_above 200.0
set sram_corner_screen_density 45

# Scan
set clock_gate_cell sg13g2_slgcp_1
set scan_flop sg13g2_sdfrbp_1
set scan_flop_sources {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set scan_chains 4
set scan_first_chain 0
set scan_lockup_latch sg13g2_dllrq_1
set scan_tie_high sg13g2_tiehi
set scan_out_gate sg13g2_and2_1
set scan_enable_buffer sg13g2_buf_4
set scan_port_buffer sg13g2_buf_2
set scan_tie_suffix high
set scan_lockup_suffix q
set scan_fanout 8
set scan_input_buffer_at_pin 0

# The first stage of every synchronizer wrapper is the register stage1. A chain must not end there, because
# the scan output would then be a second reader of a metastable node.
set scan_synchronizer_inputs {*stage1 *stage1$*}

# Power grid
set supply_power VDD
set supply_ground VSS
set rail_layer Metal1
set strap_layer_low Metal5
set strap_layer_top TopMetal1
set strap_width_low 1.8
set strap_width_top 2.2
set strap_pitch_low_rows 20
set straps_per_net_over_sram 2

# Placement
set place_density 0.58
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_separation 1.0
set place_setup_margin 0.0

# Repairs may size cells, but every flop stays the one scan flop and no latch or clock gate is added.
set place_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# Timing report
set report_path_count 10

# Clock tree
set clock_half_gate *u_clk_half_gate*u_cell
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.2
set cts_max_slew 0.2
set cts_setup_margin 0.05

# SRAM inputs need up to 1.38 ns of hold at slow clock slews, and a 0.1 ns margin is what they took to pass.
set cts_hold_margin 0.1

# Shift paths run from flop to flop on one tree, so they keep only the plain hold margin.
set shift_hold_margin 0.03

# Global route
set clock_layer_bottom Metal2
set route_layer_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.15}
set route_setup_margin 0.05
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_rounds 3

# Clock budgets at the lane clock pin
set clock_insertion_limit 2.2
set clock_skew_limit 0.3
set clock_crossing_limit 0.6

# Speed grade
# A grade other than the release's reads its own settings last, and they replace what they name.
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  source $::env(FLOW_GRADE_SETTINGS)
}
