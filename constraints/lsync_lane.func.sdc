# Lane partition, functional mode

# Speed grade
source [file join [file dirname [info script]] lsync_clocks.sdc]

# clk_dev
create_clock -name clk_dev -period [dict get $grade clk_dev] [get_ports clk_dev]
set_clock_uncertainty -setup [dict get $grade clk_dev_setup] [get_clocks clk_dev]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dev]

# Find the clk_half gate
set half_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_clk_half_gate*u_cell]
if {[llength $half_gate] != 1} {
  error "lsync_lane.func.sdc: expected one clk_half gate, found [llength $half_gate]"
}

# clk_half is clk_dev with every second pulse removed by the gate at the root of the lane's tree.
create_generated_clock -name clk_half -source [get_ports clk_dev] -master_clock clk_dev -edges {1 2 5} [get_pins -of_objects $half_gate -filter "direction == output"]
set_clock_uncertainty -setup [dict get $grade clk_half_setup] [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

# Functional mode: scan_mode and scan_en are held low.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Derates and design rules
source [file join [file dirname [info script]] lsync_common.sdc]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_dev]
set_load 0.020 [all_outputs]

# Port budgets
# The lane input gets the top's 2.5 ns plus 0.3 ns for the top's input buffer and wire. Every other port
# faces a register of the top placed just south of the lane, and its budget covers a short wire only. The
# out_* words reach the top's clk_qtr landing registers one clk_dev period later, which the top times.
set dev_arrival [at_mean_arrival clk_dev]

# Lane input, north edge
set_input_delay {*}$dev_arrival -max [dict get $grade lane_rx_max] [get_ports {rx_data* rx_k* rx_err*}]
set_input_delay {*}$dev_arrival -min [dict get $grade lane_rx_min] [get_ports {rx_data* rx_k* rx_err*}]

# Control, configuration and scan inputs
# scan_in is static in this mode. It keeps the control budget so that its arcs stay in the lane's timing views.
set control_inputs [get_ports {rst_n div_phase* sysref_pulse link_sync_n cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$dev_arrival -max [dict get $grade lane_control_max] $control_inputs
set_input_delay {*}$dev_arrival -min 0.0 $control_inputs

# Outputs
set_output_delay {*}$dev_arrival -max [dict get $grade lane_output_max] [all_outputs]
set_output_delay {*}$dev_arrival -min 0.0 [all_outputs]
