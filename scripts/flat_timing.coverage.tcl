# Parasitic coverage of each level

# Read the net names of a SPEF
# Every line must be a header, name map, port, section keyword or numbered element line, and every
# *D_NET must close with *END. Names are compared with their escapes removed.
proc read_spef_nets {file} {
  set header {*SPEF *DESIGN *DATE *VENDOR *PROGRAM *VERSION *DESIGN_FLOW *DIVIDER *DELIMITER
    *BUS_DELIMITER *T_UNIT *C_UNIT *R_UNIT *L_UNIT}
  set sections {*CONN *P *I *N *CAP *RES *INDUC *END}
  set design ""
  set names [dict create]
  set nets [dict create]
  set supplies {}
  set errors {}
  set part header
  set open ""
  set number 0

  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[string is digit -strict [string index $line 0]]} {
      if {$part ne "nets"} {
        lappend errors "line $number: $line"
      }
      continue
    }
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} {
      continue
    }
    set keyword [lindex [split $line] 0]
    switch -- $keyword {
      *NAME_MAP - *PORTS {
        set part $keyword
        continue
      }
      *POWER_NETS - *GROUND_NETS {
        lappend supplies {*}[lrange [regexp -all -inline {\S+} $line] 1 end]
        continue
      }
      *D_NET {
        if {$open ne ""} {
          lappend errors "line $number: *D_NET $open has no *END"
        }
        set part nets
        regexp {^\*D_NET\s+(\S+)} $line -> name
        if {[string match {\*[0-9]*} $name]} {
          if {![dict exists $names $name]} {
            lappend errors "line $number: $name is not in the name map"
            continue
          }
          set name [dict get $names $name]
        }
        set name [string map {\\ {}} $name]
        if {[dict exists $nets $name]} {
          lappend errors "line $number: net $name has a second *D_NET"
        }
        dict set nets $name $number
        set open $name
        continue
      }
      *END {
        if {$open eq ""} {
          lappend errors "line $number: *END outside a *D_NET"
        }
        set open ""
        continue
      }
    }
    switch -- $part {
      header {
        if {$keyword ni $header} {
          lappend errors "line $number: $line"
        } elseif {$keyword eq "*DESIGN"} {
          regexp {^\*DESIGN\s+"?([^"\s]*)} $line -> design
        }
      }
      *NAME_MAP {
        if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
          dict set names $index $name
        } else {
          lappend errors "line $number: $line"
        }
      }
      *PORTS {
        if {![regexp {^\S+\s+[IOB](\s|$)} $line]} {
          lappend errors "line $number: $line"
        }
      }
      nets {
        if {$keyword ni $sections} {
          lappend errors "line $number: $line"
        }
      }
    }
  }
  close $channel
  if {$open ne ""} {
    lappend errors "*D_NET $open has no *END"
  }
  return [dict create design $design nets $nets supplies $supplies errors $errors]
}

# Name the kind of a pin
# Bus bits share one kind, so the 32 bits of an SRAM output count together.
proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  regsub {\[[0-9]+\]$} [get_property $pin name] {} port
  return "[get_property $cell ref_name]/$port"
}

# Sort the nets of one level
# A load is an input pin of a cell or lane instance, or an output port of the level. A lane is read
# from its instance in the top, whose pins stand for its ports.
proc level_nets {level instance} {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  set ports [dict create]
  if {$instance eq ""} {
    foreach port [get_ports *] {
      dict set ports [get_full_name $port] [get_property $port direction]
    }
  } else {
    foreach pin [get_pins $prefix*] {
      dict set ports [get_property $pin name] [get_property $pin direction]
    }
  }

  set nets [dict create]
  foreach net [get_nets $prefix*] {
    set name [get_property $net name]
    set loads 0
    set drivers {}
    set supply 0
    foreach pin [get_pins -quiet -of_objects $net] {
      switch [get_property $pin direction] {
        input {incr loads}
        output {lappend drivers $pin}
        power - ground {set supply 1}
        default {error "pin [get_full_name $pin] of $level net $name is neither input, output nor supply"}
      }
    }
    if {$supply && ($loads > 0 || [llength $drivers] > 0)} {
      error "$level net $name joins a supply pin to signal pins"
    }
    set port ""
    if {[dict exists $ports $name]} {
      set port [dict get $ports $name]
      dict unset ports $name
      if {$port eq "output"} {
        incr loads
      }
    }
    dict set nets $name [dict create loads $loads drivers $drivers port $port supply $supply tie 0]
  }
  if {[dict size $ports] > 0} {
    error "ports of $level without a net of their name: [dict keys $ports]"
  }
  return $nets
}

# Describe the driver of a net
proc driver_kind {net} {
  set drivers [dict get $net drivers]
  if {[llength $drivers] > 0} {
    return [pin_kind [lindex $drivers 0]]
  }
  switch [dict get $net port] {
    input {return "input port"}
    "" {return "no driver"}
  }
  return "[dict get $net port] port"
}

# Check that a net is driven only by tie cells
proc tie_net {net} {
  set drivers [dict get $net drivers]
  if {[llength $drivers] == 0} {
    return 0
  }
  foreach pin $drivers {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] > 0} {
      return 0
    }
  }
  return 1
}

# Compare a level's loaded nets with its SPEF
# Returns the number of faults and fills the caller's census of the level.
proc check_level_parasitics {level instance spef census_name} {
  upvar $census_name census
  set faults 0
  set design [expr {$level eq "lane" ? "lsync_lane" : "lsync_top"}]
  set extracted [read_spef_nets $spef]
  foreach error [lrange [dict get $extracted errors] 0 19] {
    say "parasitics fault, $spef not understood at $error"
  }
  if {[llength [dict get $extracted errors]] > 0} {
    say "parasitics fault, [llength [dict get $extracted errors]] lines of $spef are not understood"
    incr faults
  }
  if {[dict get $extracted design] ne $design} {
    say "parasitics fault, $spef is of design '[dict get $extracted design]', not $design"
    incr faults
  }
  set spef_nets [dict get $extracted nets]

  set census [level_nets $level $instance]
  set loaded 0
  set annotated 0
  set missing {}
  set ties {}
  set unloaded [dict create]
  set supplies {}
  dict for {name net} $census {
    if {[dict get $net supply] || $name in [dict get $extracted supplies]} {
      lappend supplies $name
      continue
    }
    if {[dict get $net loads] == 0} {
      dict lappend unloaded [driver_kind $net] $name
      continue
    }
    incr loaded
    if {[dict exists $spef_nets $name]} {
      incr annotated
    } elseif {[llength [dict get $net drivers]] == 0 && [dict get $net port] ne "input"} {
      say "parasitics fault, $level net $name has loads but no driver"
      incr faults
    } elseif {[tie_net $net]} {
      lappend ties $name
      dict set census $name tie 1
    } else {
      lappend missing $name
    }
  }

  # List SPEF nets that the netlist lacks
  set unknown {}
  foreach name [dict keys $spef_nets] {
    if {![dict exists $census $name]} {
      lappend unknown $name
    }
  }
  foreach name [lrange $unknown 0 19] {
    say "parasitics fault, $level SPEF net $name is not in the netlist"
  }
  if {[llength $unknown] > 0} {
    say "parasitics fault, [llength $unknown] nets of $spef are not in the $level netlist"
    incr faults
  }

  # Report the loaded nets
  say [format "parasitics level=%s loaded_nets=%d annotated=%d missing=%d ties_without_parasitics=%d supply_nets=%d spef=%s" \
    $level $loaded $annotated [llength $missing] [llength $ties] [llength $supplies] $spef]
  foreach name [lrange $missing 0 19] {
    set net [dict get $census $name]
    say "parasitics fault, no parasitics on $level net $name (driver [driver_kind $net], load pins [dict get $net loads])"
  }
  if {[llength $missing] > 20} {
    say "parasitics fault, and [expr {[llength $missing] - 20}] more loaded $level nets without parasitics"
  }
  incr faults [llength $missing]

  # Name tie and supply nets without parasitics
  # A tie cell has no input, so no timing path starts at its net and its wire changes no slack. Supply
  # nets belong to the power grid, which the extraction leaves out.
  foreach name $ties {
    say "parasitics $level: left out tie net $name (driven by [driver_kind [dict get $census $name]]),\
      a constant with no timing arc"
  }
  foreach name $supplies {
    say "parasitics $level: left out supply net $name, which the power grid carries"
  }

  # List the unloaded nets by kind
  # No path ends on a net without a load, so its wire changes no slack.
  dict for {kind names} $unloaded {
    set example [lindex $names 0]
    switch $kind {
      "no driver" {
        say "parasitics $level: left out [llength $names] nets with no pin (e.g. $example)"
      }
      default {
        say "parasitics $level: left out [llength $names] unloaded nets from $kind (e.g. $example),\
          which reach no load pin or output port"
      }
    }
  }
  return $faults
}

# Check the timer's annotation of every driver
# An unannotated driver on a loaded net fails, unless its level left that tie net out. Outputs that have
# no net are counted by kind for each instance, and unloaded nets were listed with their level.
proc check_timer_parasitics {lanes lane_census top_census} {
  set faults 0

  # Read the annotation report
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set counts [dict create]
  set lists [dict create unannotated {} partially {}]
  set part ""
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count part]} {
      set part [lindex $part 0]
      dict set counts $part $count
    } elseif {$line ne "" && $part ne ""} {
      dict lappend lists $part $line
    } elseif {$line ne ""} {
      say "parasitics fault, the annotation report begins with '$line'"
      return 1
    }
  }
  foreach part {unannotated partially} {
    if {![dict exists $counts $part] || [llength [dict get $lists $part]] != [dict get $counts $part]} {
      say "parasitics fault, the annotation report's $part drivers are not counted and listed as expected"
      incr faults
    }
  }

  # Fail every driver with part of its parasitics
  foreach name [dict get $lists partially] {
    say "parasitics fault, the timer has parasitics on only part of the net of driver $name"
    incr faults
  }

  # Sort the unannotated drivers by instance
  set instances [concat top [lmap lane $lanes {get_full_name $lane}]]
  foreach instance $instances {
    dict set unconnected $instance [dict create]
    dict set unloaded $instance 0
    dict set tied $instance 0
  }
  set lost {}
  foreach name [dict get $lists unannotated] {
    set instance top
    set census $top_census
    set lane [lindex [split $name /] 0]
    if {$lane in $instances} {
      set instance $lane
      set census $lane_census
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set kind [pin_kind $pin]
    } elseif {[set port [get_ports -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $port]
      set kind "input port"
    } else {
      say "parasitics fault, the annotation report names $name, which is neither pin nor port"
      incr faults
      continue
    }
    if {$net eq ""} {
      dict update unconnected $instance kinds {
        dict incr kinds $kind
      }
      continue
    }
    set local [get_property $net name]
    if {![dict exists $census $local]} {
      say "parasitics fault, the driver $name is on net [get_full_name $net], which no level holds"
      incr faults
    } elseif {[dict get $census $local tie]} {
      dict incr tied $instance
    } elseif {[dict get $census $local loads] > 0} {
      lappend lost "$instance net $local (driver $name)"
    } else {
      dict incr unloaded $instance
    }
  }

  foreach net [lrange $lost 0 19] {
    say "parasitics fault, the timer has no parasitics on $net"
  }
  if {[llength $lost] > 20} {
    say "parasitics fault, and [expr {[llength $lost] - 20}] more loaded nets without parasitics in the timer"
  }
  incr faults [llength $lost]

  # Count what is left out in each instance
  foreach instance $instances {
    set kinds [dict get $unconnected $instance]
    set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
    set others [expr {[dict get $unloaded $instance] + [dict get $tied $instance]}]
    say [format "parasitics instance=%s unannotated_drivers=%d unconnected_outputs=%d unloaded_nets=%d tie_nets=%d" \
      $instance [expr {$total + $others}] $total [dict get $unloaded $instance] [dict get $tied $instance]]
    dict for {kind number} $kinds {
      say "parasitics $instance: left out $number unconnected outputs $kind, which have no net"
    }
  }
  return $faults
}

# Check the parasitics of both levels
proc check_flat_parasitics {lanes} {
  set faults [check_level_parasitics lane [get_full_name [lindex $lanes 0]] [setting CHECK_LANE_SPEF] lane_census]
  incr faults [check_level_parasitics top "" [setting CHECK_TOP_SPEF] top_census]
  incr faults [check_timer_parasitics $lanes $lane_census $top_census]
  if {$faults} {
    say "parasitics FAIL: $faults faults, a loaded net without parasitics or data not understood"
  } else {
    say "parasitics PASS: every loaded net of both levels has parasitics"
  }
  return $faults
}
