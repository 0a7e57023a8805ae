# Top level, functional mode

# Speed grade
source [file join [file dirname [info script]] lsync_clocks.sdc]

# clk_dev
create_clock -name clk_dev -period [dict get $grade clk_dev] [get_ports clk_dev]
set_clock_uncertainty -setup [dict get $grade clk_dev_setup] [get_clocks clk_dev]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dev]

# Find the clk_qtr gate
set qtr_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_clocks*u_clk_qtr_gate*u_cell]
if {[llength $qtr_gate] != 1} {
  error "lsync_top.func.sdc: expected one clk_qtr gate, found [llength $qtr_gate]"
}

# clk_qtr is clk_dev with three of every four pulses removed by the gate in the middle of the clock channel.
create_generated_clock -name clk_qtr -source [get_ports clk_dev] -master_clock clk_dev -edges {1 2 9} [get_pins -of_objects $qtr_gate -filter "direction == output"]
set_clock_uncertainty -setup [dict get $grade clk_qtr_setup] [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks clk_qtr]

# clk_mgmt
create_clock -name clk_mgmt -period 20.0 [get_ports clk_mgmt]
set_clock_uncertainty -setup 0.6 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mgmt]

# Functional mode: the root multiplexers pass clk_dev and clk_mgmt, and the scan inputs are held low.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

# Derates and design rules
source [file join [file dirname [info script]] lsync_common.sdc]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dev clk_mgmt scan_clk}]
set_load 0.020 [all_outputs]

# Lane inputs, north edge
set dev_arrival [at_mean_arrival clk_dev]
set_input_delay {*}$dev_arrival -max 2.5 [get_ports lane*]
set_input_delay {*}$dev_arrival -min 0.3 [get_ports lane*]

# SYSREF and SYNC~, southwest corner
set_input_delay {*}$dev_arrival -max 3.0 [get_ports sysref]
set_input_delay {*}$dev_arrival -min 0.4 [get_ports sysref]
set_output_delay {*}$dev_arrival -max 2.8 [get_ports sync_n]
set_output_delay {*}$dev_arrival -min 0.0 [get_ports sync_n]

# Beamformer port, south edge
set_output_delay {*}$dev_arrival -max 2.5 [get_ports bf_*]
set_output_delay {*}$dev_arrival -min 0.0 [get_ports bf_*]

# Register port, west edge
set mgmt_arrival [at_mean_arrival clk_mgmt]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt_arrival -max 10.0 $register_inputs
set_input_delay {*}$mgmt_arrival -min 0.0 $register_inputs
set_output_delay {*}$mgmt_arrival -max 10.0 $register_outputs
set_output_delay {*}$mgmt_arrival -min 0.0 $register_outputs

# Resets
# rst_dev_n and rst_mgmt_n are asynchronous and reach only the reset synchronizers beside their pins, which
# release them in their own domains. Bound the assertion path to keep those synchronizers at the corner.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_dev_n rst_mgmt_n}]
# Reset release is synchronized inside, and the pins have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_dev_n rst_mgmt_n}]

# Register port crossings
# clk_mgmt is asynchronous to the clk_dev family. Its handshake passes two-stage synchronizers, and the held
# address, data and read data are stable for two capturing cycles before use. One clk_dev period bounds them.
set_max_delay -ignore_clock_latency [dict get $grade crossing] -from [get_clocks clk_mgmt] -to [get_clocks clk_dev]
# The acknowledge, the clk_dev reset state and the held read data cross back under the same bound.
set_max_delay -ignore_clock_latency [dict get $grade crossing] -from [get_clocks clk_dev] -to [get_clocks clk_mgmt]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_dev]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_dev] -to [get_clocks clk_mgmt]

# Scan outputs
# Every chain end is gated by scan_mode, inside the lanes too, but a lane's timing view cannot carry that
# constant. Hold the lanes' scan outputs at 0 in this mode, which is what the gate inside gives.
set_case_analysis 0 [get_pins {u_lane*/scan_out*}]
set_output_delay {*}$dev_arrival -max 2.5 [get_ports scan_out*]
set_output_delay {*}$dev_arrival -min 0.0 [get_ports scan_out*]
