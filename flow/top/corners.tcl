# Top corner helpers

# Load the kit at both corners
# FAST_LIBS pairs the cells' fast view with the SRAMs' m55C view and the lane's fast view.
proc load_corners {} {
  define_corners slow fast
  read_lef [flow::env TECH_LEF]
  read_lef [flow::env CELL_LEF]
  foreach lef [flow::env MACRO_LEFS] {
    read_lef $lef
  }
  foreach lib [flow::env SLOW_LIBS] {
    read_liberty -corner slow $lib
  }
  foreach lib [flow::env FAST_LIBS] {
    read_liberty -corner fast $lib
  }
}

# Open the previous stage at both corners
proc open_corners {sdc tree_built} {
  load_corners
  read_db [flow::env FLOW_INPUT]
  set ::clock_tree_built $tree_built
  read_constraints $sdc
  load_parasitic_model
  set_dont_use $::place_dont_use
  flow::say "opened [flow::env FLOW_INPUT] at both corners with [file tail $sdc]"
}

# Read a clock arrival
# The arrival is the mean of the early and late rising edge, as the port budgets count it.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Read the lane's own clock latency
# The lane view states it on its clock pin as min and max clock tree path tables, of which the mean is
# taken.
proc lane_latency {scene} {
  set file [lindex [lsearch -inline -all [flow::env [expr {$scene eq "slow" ? "SLOW_LIBS" : "FAST_LIBS"}]] *$::lane_master*] 0]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach {match table} [regexp -all -inline {timing_type : m.._clock_tree_path;[^v]*values\("([^"]*)"\)} $text] {
    lappend values {*}[split $table ,]
  }
  if {![llength $values]} {
    error "$file states no clock tree path on its clock pin"
  }
  return [mean $values]
}

proc worst_slack {scene delay} {
  with_output_to_variable text [list report_checks -scene $scene -path_delay $delay -format slack_only]
  set slacks [lmap {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $text] {set value}]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_corner_slack {file} {
  set channel [open $file w]
  foreach scene {slow fast} {
    foreach delay {max min} {
      set line [format "%-5s %-5s worst slack %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack $scene $delay]]
      puts $channel $line
      flow::say $line
    }
  }
  close $channel
  foreach scene {slow fast} {
    foreach delay {max min} {
      report_checks -scene $scene -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $file
    }
  }
}

# Report insertion and skew
# Every clock's register and SRAM pins are measured at both corners, and the lane registers are counted
# at the lane pin plus the lane's own latency. The crossing line spans clk_dev and clk_qtr together.
proc report_clock_budget {file} {
  set channel [open $file w]
  puts $channel [format "%-9s %-5s %6s %8s %8s %8s %8s" clock corner sinks min_ns mean_ns max_ns skew_ns]
  foreach scene {slow fast} {
    set latency [lane_latency $scene]
    set crossing {}
    foreach clock {clk_dev clk_qtr clk_mgmt} {
      set times {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $::clock_gate_cell} {
          continue
        }
        set time [clock_arrival $pin $scene]
        if {$time eq ""} {
          continue
        }
        if {[get_property $cell ref_name] eq $::lane_master} {
          set time [expr {$time + $latency}]
        }
        lappend times $time
      }
      if {![llength $times]} {
        continue
      }
      if {$clock ne "clk_mgmt"} {
        lappend crossing {*}$times
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set line [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $scene [llength $times] $low [mean $times] $high [expr {$high - $low}]]
      puts $channel $line
      flow::say "clock $line"
    }
    set low [tcl::mathfunc::min {*}$crossing]
    set high [tcl::mathfunc::max {*}$crossing]
    set line [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" crossing $scene [llength $crossing] $low [mean $crossing] $high [expr {$high - $low}]]
    puts $channel $line
    flow::say "clock $line"
    foreach lane [instances_of $::lane_master] {
      set line [format "%-9s %-5s lane pin %8.3f" [$lane getName] $scene [clock_arrival [get_pins [$lane getName]/clk_dev] $scene]]
      puts $channel $line
      flow::say "clock $line"
    }
  }
  close $channel
}
