# Top clock budget

source [file join [file dirname [info script]] .. common corners.tcl]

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
        set time [clock_arrival $pin $clock $scene]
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
      set line [format "%-9s %-5s lane pin %8.3f" [$lane getName] $scene [clock_arrival [get_pins [$lane getName]/clk_dev] clk_dev $scene]]
      puts $channel $line
      flow::say "clock $line"
    }
  }
  close $channel
}
