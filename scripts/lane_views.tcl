# Lane view against the lane netlist

set check_name lane_views
source [file join [file dirname [info script]] views.load.tcl]

set side [setting VIEWS_SIDE]
set mode [setting VIEWS_MODE]
set corner [setting VIEWS_CORNER]
set figures [setting VIEWS_FIGURES]
if {$side ni {netlist view}} {
  error "VIEWS_SIDE must be netlist or view, not $side"
}

# Read the libraries and the design
foreach lib [setting VIEWS_LIBS] {
  read_liberty $lib
}
read_verilog [setting VIEWS_NETLIST]
if {$side eq "netlist"} {
  link_design lsync_lane
  if {![llength [get_cells -quiet *]]} {
    error "[setting VIEWS_NETLIST] holds no cells of lsync_lane"
  }
} else {
  link_design [setting VIEWS_WRAPPER_TOP]
  set lane [get_cells -quiet u_block]
  if {[llength $lane] != 1 || [get_property $lane ref_name] ne "lsync_lane"} {
    error "the wrapper holds no lsync_lane instance u_block"
  }
  set view [get_lib_cells -of_objects $lane]
  if {$view eq "" || [get_full_name [get_property $view library]] ne "lsync_lane_$corner"} {
    error "u_block is not the lane's timing view at $corner"
  }

  # Add a stand-in for the clk_half gate
  # The lane's SDC finds the gate by name and stops without it. The stand-in drives nothing, so clk_half
  # times no path here, as the view holds none.
  make_instance u_clk_half_gate_u_cell [lindex [get_lib_cells */sg13g2_slgcp_1] 0]
}
say "$side of lsync_lane loaded for $mode at $corner"

# Read the parasitics
if {$side eq "netlist"} {
  set spef [setting VIEWS_SPEF]
  read_spef $spef
  check_annotation $spef
}

# Read the mode's constraints as the view was written
# Drivers and case analysis are left out, as the view writer leaves them out. The SDC is read as before the
# clock tree, so that every budget counts from the clock edge at clk_dev on both sides (the wrapper has no
# register for a reference pin), and clocks are then propagated. Derates stay: the view's setup and hold
# arcs carry them, and its clock-to-output arcs take them where it is timed.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_case_analysis {}
proc set_case_analysis {args} {}
set ::clock_tree_built 0
read_sdc [setting VIEWS_SDC]
set_propagated_clock [all_clocks]
say "read [setting VIEWS_SDC]"

# Find the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Time every other port
# An input gives the worst setup and hold slack of the paths from it. An output gives the worst slack of
# the paths to it, and their arrival.
set channel [open $figures.part w]
set timed 0
set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
foreach port $ports {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set path [worst_path [find_timing_paths $side_option [get_ports $port] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]]
    lassign [path_figures $path] slack arrival start end
    puts $channel [join [list $port ${check}_slack $slack $start $end] \t]
    if {$direction eq "output"} {
      puts $channel [join [list $port ${delay}_arrival $arrival $start $end] \t]
    }
    if {$path ne ""} {
      incr timed
    }
  }
}
close $channel
file rename -force $figures.part $figures
say "$timed port checks timed in $mode at $corner, written to $figures"
