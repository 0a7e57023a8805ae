# Lane boundary of the top, stand-alone and flat

set check_name lane_boundary
source [file join [file dirname [info script]] views.load.tcl]

set side [setting VIEWS_SIDE]
set mode [setting VIEWS_MODE]
set corner [setting VIEWS_CORNER]
set figures [setting VIEWS_FIGURES]
set references [setting VIEWS_REFERENCES]
if {$side ni {standalone flat}} {
  error "VIEWS_SIDE must be standalone or flat, not $side"
}

# Load the top with the lane as its timing view
proc load_standalone {} {
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  set view [setting VIEWS_LANE_LIB]
  read_liberty $view
  read_verilog [setting CHECK_TOP_NETLIST]
  link_design lsync_top
  set lanes [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3}]
  if {[llength $lanes] != 4} {
    error "expected the lane instances u_lane0 to u_lane3, found [llength $lanes]"
  }
  foreach lane $lanes {
    set cell [get_lib_cells -of_objects $lane]
    if {$cell eq "" || [get_name [get_property $cell library]] ne [file rootname [file tail $view]]} {
      error "[get_full_name $lane] is not bound to the view $view"
    }
  }
  say "the four lanes are bound to $view"
  set spef [setting CHECK_TOP_SPEF]
  read_spef $spef
  check_annotation $spef
  return $lanes
}

# Load the top and lane netlists as the flat timing check does
proc load_flat {} {
  set lanes [load_flat_netlist]
  load_flat_parasitics $lanes
  return $lanes
}

if {$side eq "standalone"} {
  set lanes [load_standalone]
} else {
  set lanes [load_flat]

  # Count port budgets from the stand-alone timing's reference pins
  # The flat design has the lanes' registers as well, so the budget helper would find another mean and
  # move every path from a top port. The helper is sourced by the SDC, so its at_mean_arrival is replaced
  # as soon as it has been read.
  set ::reference_pins [dict create]
  foreach {clock pin} [split [string trim [read [set channel [open $references r]]]]] {
    dict set ::reference_pins $clock $pin
  }
  close $channel
  if {![dict size $::reference_pins]} {
    error "$references names no reference pin"
  }
  rename source source_file
  proc source {args} {
    set result [uplevel 1 [list source_file {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
      proc ::at_mean_arrival {clock} {
        if {![dict exists $::reference_pins $clock]} {
          error "the stand-alone timing gave no reference pin for $clock"
        }
        return [list -clock $clock -reference_pin [get_pins [dict get $::reference_pins $clock]]]
      }
      say "port budgets count from [join [dict values $::reference_pins] {, }]"
    }
    return $result
  }
}
say "$side top loaded for $mode at $corner"

# Read the mode's constraints
# Flat, each lane's clk_half is added as the flat timing check adds it. Stand-alone, it lies inside the view.
if {$side eq "standalone"} {
  set ::clock_tree_built 1
  read_sdc [setting CHECK_SDC]
} else {
  load_flat_constraints $mode
}
say "read [setting CHECK_SDC]"

# Keep the reference pins of the stand-alone timing
if {$side eq "standalone"} {
  if {![array exists ::clock_arrival::chosen]} {
    error "the budget helper chose no reference pin"
  }
  set channel [open $references.part w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $channel "$clock $pin"
    say "$clock budgets count from $pin"
  }
  close $channel
  file rename -force $references.part $references
}

# Time the paths through each lane's pins
# Paths into a lane pass its data inputs and paths out of it its outputs. clk_dev is the lane's one clock.
set channel [open $figures.part w]
set timed 0
foreach lane $lanes {
  set name [get_full_name $lane]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $name/clk_dev]]
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    error "$name has no input or output pins"
  }
  foreach {direction pins} [list in $inputs out $outputs] {
    foreach {check delay} {setup max hold min} {
      set path [worst_path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]]
      lassign [path_figures $path] slack arrival start end
      puts $channel [join [list $name/$direction ${check}_slack $slack $start $end] \t]
      if {$path ne ""} {
        incr timed
        say [format "%s %-3s %-5s slack %9.4f ns from %s to %s" $name $direction $check $slack $start $end]
      } else {
        say [format "%s %-3s %-5s no path" $name $direction $check]
      }
    }
  }
}
close $channel
file rename -force $figures.part $figures
say "$timed lane boundary checks timed in $mode at $corner, written to $figures"
