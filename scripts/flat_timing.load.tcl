# Flat design loading

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set in the environment"
  }
  return [string trim $::env($name)]
}

proc say {text} {
  puts "$::check_name: $text"
}

# Link the top with the lane netlist
proc load_flat_netlist {} {
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  read_verilog [setting CHECK_LANE_NETLIST]
  read_verilog [setting CHECK_TOP_NETLIST]
  link_design lsync_top
  set lanes [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3}]
  if {[llength $lanes] != 4} {
    error "expected the lane instances u_lane0 to u_lane3, found [llength $lanes]"
  }
  foreach lane $lanes {
    set inside [llength [get_cells -quiet [get_full_name $lane]/*]]
    if {$inside == 0} {
      error "[get_full_name $lane] is a black box, the lane netlist was not linked"
    }
    say "[get_full_name $lane] holds $inside cells"
  }
  return $lanes
}

# Read the parasitics of each level
# Unused outputs stay unannotated, so here only a level whose parasitics mostly failed to match is an
# error. The flat timing then checks every loaded net on its own.
proc load_flat_parasitics {lanes} {
  set top_spef [setting CHECK_TOP_SPEF]
  set lane_spef [setting CHECK_LANE_SPEF]
  # Keep coupling capacitance as read
  # Read into an instance by -path, a coupling capacitor to a lane's port node was dropped, which took up to
  # 13 fF off the lane's output nets and made flat timing optimistic through them.
  read_spef -keep_capacitive_coupling $top_spef
  foreach lane $lanes {
    read_spef -keep_capacitive_coupling -path [get_full_name $lane] $lane_spef
  }
  say "read [setting CHECK_PARASITICS] parasitics from $top_spef and $lane_spef"

  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing [dict create top 0]
  foreach lane $lanes {
    dict set missing [get_full_name $lane] 0
  }
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} {
      continue
    }
    set level [lindex [split $pin /] 0]
    if {![dict exists $missing $level]} {
      set level top
    }
    dict incr missing $level
  }
  dict for {level count} $missing {
    set cells [llength [get_cells -quiet [expr {$level eq "top" ? "*" : "$level/*"}]]]
    say "$level: $count of $cells drivers have no parasitics"
    if {$count > $cells / 2} {
      error "the parasitics of $level do not match its netlist"
    }
  }
}

# Read a mode's constraints
# Clocks are propagated only once both levels have a clock tree.
proc load_flat_constraints {mode} {
  set ::clock_tree_built [expr {[setting CHECK_PROPAGATED] == 1}]
  read_sdc [setting CHECK_SDC]
  if {$mode ne "func"} {
    return
  }

  # Add clk_half inside each lane
  # The top constraints see the lane as a block and never name clk_half, so its gate outputs get the lane's own
  # generated clock here. Without it the delay-buffer SRAM paths would be timed at the clk_dev period.
  set half_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_clk_half_gate*u_cell]
  if {[llength $half_gates] != 4} {
    error "expected one clk_half gate in each lane, found [llength $half_gates]"
  }
  create_generated_clock -name clk_half -source [get_ports clk_dev] -master_clock clk_dev -edges {1 2 5} \
    [get_pins -of_objects $half_gates -filter "direction == output"]
  set_clock_uncertainty -setup 0.334 [get_clocks clk_half]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_half]
  if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk_half]
  }
}
