# ECO stage helpers

source [file join [file dirname [info script]] .. common routed.tcl]

namespace eval eco {
  variable start_cells [dict create]
}

# Read the start cells
# The insert stage lists every instance of the start database, and later stages hold those in place.
proc eco::write_start_cells {file} {
  set channel [open $file.part w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [$inst getName]
  }
  close $channel
  file rename -force $file.part $file
}

proc eco::read_start_cells {file} {
  set channel [open $file]
  set names [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set eco::start_cells [dict create]
  foreach name $names {
    dict set eco::start_cells $name 1
  }
  flow::say "[dict size $eco::start_cells] cells in the start database"
}

proc eco::is_start {inst} {
  return [dict exists $eco::start_cells [$inst getName]]
}

# Keep the fill cells of the start
proc eco::write_fill {file} {
  set channel [open $file.part w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  close $channel
  file rename -force $file.part $file
}

# Put back the fill cells that nothing covers
# Sites are counted along each row, so a fill cell returns only where every site it spans is free.
proc eco::restore_fill {file} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set pitch [$site getWidth]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $pitch} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$site getHeight]} {
        dict set taken "$x $y" 1
      }
    }
  }
  set channel [open $file]
  set restored 0
  set covered 0
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    lassign $line name master x y orient
    set db_master [[ord::get_db] findMaster $master]
    set free 1
    for {set spot $x} {$spot < $x + [$db_master getWidth]} {incr spot $pitch} {
      if {[dict exists $taken "$spot $y"]} {
        set free 0
        break
      }
    }
    if {!$free} {
      incr covered
      continue
    }
    set inst [odb::dbInst_create $block $db_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $channel
  flow::say "$restored fill cells of the start put back, $covered covered by new cells"
}

# Log a change with its reason
proc eco::log {kind inst reason} {
  set file [report_path eco_[flow::env FLOW_STAGE].tsv]
  set channel [open $file a]
  puts $channel [join [list $kind [$inst getName] [[$inst getMaster] getName] $reason] "\t"]
  close $channel
}

proc eco::clear_log {} {
  file delete -force [report_path eco_[flow::env FLOW_STAGE].tsv]
  close [open [report_path eco_[flow::env FLOW_STAGE].tsv] w]
}

# Trace buffer trees
# Repair and hold buffers, and pairs of inverters, pass their input unchanged, so a net and every net that
# they hang from it carry one function.
proc eco::is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]]
}

proc eco::is_inverter {inst} {
  return [regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]]
}

proc eco::input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc eco::root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[eco::is_buffer $inst]} {
      set net [eco::input_net $inst]
      continue
    }
    if {[eco::is_inverter $inst]} {
      set inner [driver_of [eco::input_net $inst]]
      if {$inner ne "NULL" && [eco::is_inverter [$inner getInst]]} {
        set net [eco::input_net [$inner getInst]]
        continue
      }
    }
    return $net
  }
  error "[$net getName] hangs from more than 64 buffers"
}

proc eco::outputs {net test} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$test $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

proc eco::buffer_class {net} {
  set class [list $net]
  for {set index 0} {$index < [llength $class]} {incr index} {
    set member [lindex $class $index]
    lappend class {*}[eco::outputs $member eco::is_buffer]
    foreach inverted [eco::outputs $member eco::is_inverter] {
      lappend class {*}[eco::outputs $inverted eco::is_inverter]
    }
  }
  return $class
}

# Pick the copy of a net nearest to a point
# Ports count from their pin, other nets from their driver.
proc eco::net_point {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm ne ""} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# A copy whose driver the patch removes is never taken, so that the removed cells stay as the changed logic
# step predicted them.
proc eco::nearest_copy {net point} {
  set best $net
  set best_distance {}
  foreach candidate [eco::buffer_class [eco::root $net]] {
    set place [eco::net_point $candidate]
    if {$place eq ""} {
      continue
    }
    set driver [driver_of $candidate]
    if {$driver ne "NULL" && [info exists ::eco_removing] && [dict exists $::eco_removing [[$driver getInst] getName]]} {
      continue
    }
    set distance [eco::distance $place $point]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Hold the start cells in place
# Only the cells that the ECO adds or resizes move when they are legalized.
proc eco::legalize {} {
  legalize_locked [lmap inst [[ord::get_db_block] getInsts] {expr {[eco::is_start $inst] ? $inst : [continue]}}]
}

# Keep the nets to route again
# Each stage lists the nets whose pins it changed in a file of its own, so a stage that runs again starts
# from the list of the stages before it.
proc eco::touched_file {stage} {
  return [file join [flow::env FLOW_DIR] touched_$stage.txt]
}

proc eco::clear_touched {} {
  close [open [eco::touched_file [flow::env FLOW_STAGE]] w]
}

proc eco::add_touched {nets} {
  set channel [open [eco::touched_file [flow::env FLOW_STAGE]] a]
  foreach net [lsort -unique $nets] {
    puts $channel $net
  }
  close $channel
}

proc eco::read_touched {stage} {
  set channel [open [eco::touched_file $stage]]
  set names [lsort -unique [split [string trimright [read $channel] "\n"] "\n"]]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

# Remove the wires of changed nets
# With eco_keep_wires set they keep them, and the incremental global route takes off only the parts that the
# new pins no longer need, so that the detailed route goes on from the rest.
proc eco::unroute {names} {
  if {$::eco_keep_wires} {
    return 0
  }
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Route the changed nets
# The incremental global route takes the nets whose pins change after it starts, so each listed net has one
# pin taken off and put back.
proc eco::route {names} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  set routed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr routed
  }
  global_route -end_incremental -allow_congestion
  flow::say "$routed changed nets given new global routes"

  route_changed_nets
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      eco::log added $inst "antenna repair on a rerouted net"
    }
  }
  return $routed
}
