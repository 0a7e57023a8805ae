# Top level, scan shift

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift mode: the root multiplexers put scan_clk on both trees, the clock gates are held open, the resets
# are held inactive and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Derates and design rules
source [file join [file dirname [info script]] lsync_common.sdc]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dev clk_mgmt scan_clk}]
set_load 0.020 [all_outputs]

# Every port against scan_clk
set scan_arrival [at_mean_arrival scan_clk]
set shift_inputs [get_ports {lane* sysref reg_req reg_write reg_addr* reg_wdata* rst_dev_n rst_mgmt_n scan_in*}]
set_input_delay {*}$scan_arrival -max 10.0 $shift_inputs
set_input_delay {*}$scan_arrival -min 0.0 $shift_inputs
set_output_delay {*}$scan_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
