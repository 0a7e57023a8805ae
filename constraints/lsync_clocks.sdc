# Speed grades

# Periods, uncertainties and derived bounds
# Each grade sets the clk_dev period and every figure that follows from it: the setup uncertainty of clk_dev,
# clk_half and clk_qtr (3% of each period), the one-clk_dev-period bound on the clk_mgmt crossings and the
# lane's port budgets. The build reads each grade's clk_dev period from this table too.
set grade_table {
  180 {clk_dev 5.555 clk_dev_setup 0.167 clk_half_setup 0.334 clk_qtr_setup 0.667 crossing 5.555 lane_rx_max 2.8 lane_rx_min 0.3 lane_control_max 1.5 lane_output_max 2.0}
  200 {clk_dev 5.0 clk_dev_setup 0.15 clk_half_setup 0.30 clk_qtr_setup 0.60 crossing 5.0 lane_rx_max 2.8 lane_rx_min 0.3 lane_control_max 1.5 lane_output_max 2.0}
}

# Pick the grade
# A grade's own constraints set lsync_grade before they read the release's. Without it the grade is 180 MHz.
if {![info exists lsync_grade]} {
  set lsync_grade 180
}
if {![dict exists $grade_table $lsync_grade]} {
  error "lsync_clocks.sdc: no speed grade $lsync_grade"
}
set grade [dict get $grade_table $lsync_grade]
unset lsync_grade
