# Lane partition, scan shift

# scan_clk
# The top's root multiplexer puts scan_clk on the lane's clk_dev pin while shifting.
create_clock -name scan_clk -period 40.0 [get_ports clk_dev]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift mode: scan_mode holds the clock gate open and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Derates and design rules
source [file join [file dirname [info script]] lsync_common.sdc]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_dev]
set_load 0.020 [all_outputs]

# Every port against scan_clk
set scan_arrival [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_data* rx_k* rx_err* rst_n div_phase* sysref_pulse link_sync_n cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$scan_arrival -max 10.0 $shift_inputs
set_input_delay {*}$scan_arrival -min 0.0 $shift_inputs
set_output_delay {*}$scan_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
