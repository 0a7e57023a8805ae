# Hand-off Liberty read-back

set top [string trim $::env(FLOW_TOP)]
set corners [string trim $::env(HANDOFF_CORNERS)]
set report [string trim $::env(HANDOFF_LIBERTY_REPORT)]
set failures {}

# Load every corner's view
define_corners {*}$corners
foreach corner $corners {
  set file [file join [string trim $::env(HANDOFF_DIR)] ${top}_$corner.lib]
  read_liberty -corner $corner $file
  if {![llength [get_lib_cells -quiet ${top}_$corner/$top]]} {
    error "$file has no cell $top in library ${top}_$corner"
  }
}
read_verilog [string trim $::env(HANDOFF_WRAPPER)]
link_design handoff_wrapper
puts "liberty: read $top at [join $corners {, }]"

# Check that every port has its pin
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::find_pin u_block/$name]
  if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
    lappend failures "netlist port $name has no pin in the Liberty cell"
  } elseif {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}
puts "liberty: [llength [get_ports *]] ports, [llength $outputs] outputs"

# Clock the block
# The clocks are propagated, so the view's own clock tree delay counts into every clock-to-output figure.
foreach {clock period} [string trim $::env(HANDOFF_CLOCKS)] {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Time each output against every clock, and no path between two clocks
# A path between clocks would count from a launch edge far from time zero, which is no clock-to-output time.
set groups {}
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
  lappend groups -group $clock
}
if {[llength [all_clocks]] > 1} {
  set_clock_groups -asynchronous {*}$groups
}

# Drive and load the pins inside the tables
# With no slew and no load the tables are read below their first index, where the fast corner's
# extrapolation turns negative.
set_input_transition 0.1 [all_inputs]
set_load 0.020 [all_outputs]

# Measure clock-to-output at every corner
# A view written with another corner loaded shows the slow corner's clock-to-output at the fast corner, so the
# latest and earliest output arrival must fall from slow through typical to fast.
set channel [open $report w]
puts $channel [format "%-18s %12s %12s %8s" corner latest_ns earliest_ns outputs]
set latest {}
set earliest {}
foreach corner $corners {
  set late {}
  set early {}
  foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -to $outputs -scenes $corner \
      -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set arrival [expr {[$end data_arrival_time] * 1e9}]
      set port [get_full_name [$end pin]]
      if {$side eq "max"} {
        if {![dict exists $late $port] || $arrival > [dict get $late $port]} {
          dict set late $port $arrival
        }
      } elseif {![dict exists $early $port] || $arrival < [dict get $early $port]} {
        dict set early $port $arrival
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    if {![dict exists $late $name]} {
      lappend failures "$name has no clock-to-output arc at $corner"
    }
  }
  if {![dict size $late]} {
    continue
  }
  dict set latest $corner [tcl::mathfunc::max {*}[dict values $late]]
  dict set earliest $corner [tcl::mathfunc::min {*}[dict values $early]]
  set line [format "%-18s %12.4f %12.4f %8d" $corner [dict get $latest $corner] [dict get $earliest $corner] [dict size $late]]
  puts $channel $line
  puts "liberty: $line"
}
close $channel

# Compare neighbouring corners
# The corners are listed from slow to fast.
for {set index 1} {$index < [llength $corners]} {incr index} {
  set slower [lindex $corners [expr {$index - 1}]]
  set faster [lindex $corners $index]
  foreach {name figures} [list latest $latest earliest $earliest] {
    if {![dict exists $figures $slower] || ![dict exists $figures $faster]} {
      continue
    }
    if {[dict get $figures $faster] >= [dict get $figures $slower]} {
      lappend failures [format "%s clock-to-output at %s (%.4f ns) is not below %s (%.4f ns)" \
        $name $faster [dict get $figures $faster] $slower [dict get $figures $slower]]
    }
  }
}

# Report the result
foreach failure $failures {
  puts "liberty: check failed: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] faults in the Liberty views of $top"
}
puts "liberty: check passed"
