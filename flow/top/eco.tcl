# Top repair on the routed wires

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common routed.tcl]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Open both modes at both corners
# The routed clk_dev tree moves against clk_mgmt, so shift hold is repaired here on the extracted wires,
# with func setup and hold in view of the same repair.
open_modes

extract_routed
report_scenes "routed" eco_routed_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_electrical_before.rpt]

# Hold the routed cells in place
# Only the cells that a repair adds or resizes may move when they are legalized.
set block [ord::get_db_block]
remove_fillers
proc snapshot {} {
  set placed {}
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed [$inst getName]
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [list $placed $before]
}
lassign [snapshot] placed before

global_route -start_incremental

# Balance the lane clock pins
# The routed H-tree, with the clk_mgmt wire beside its west half, reaches the lanes up to 0.08 ns apart at
# the slow corner against 0.1 ns allowed. Each lane's leaf buffer in turn, twice round, takes the size that
# narrows the spread most, which leaves it a margin that a new route keeps.
proc lane_arrivals {} {
  return [lmap lane [lsort [lmap inst [instances_of $::lane_master] {$inst getName}]] {clock_arrival [get_pins $lane/clk_dev] clk_dev slow}]
}
set arrivals [lane_arrivals]
flow::say [format "lane clock pins %s ns at slow, spread %.3f ns" [join [lmap value $arrivals {format %.3f $value}] " "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
proc lane_spread {} {
  set arrivals [lane_arrivals]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
foreach lane [concat {*}[lrepeat 2 [lsort [lmap inst [instances_of $lane_master] {$inst getName}]]]] {
  set leaf_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $lane/clk_dev]] -filter "direction == output"] 0]
  set leaf [get_cells -of_objects $leaf_pin]
  set leaf_name [get_full_name $leaf]
  if {![string match clock_lane_* $leaf_name]} {
    error "$lane takes its clock from $leaf_name, not a lane leaf"
  }
  unset_dont_touch $leaf
  set best [get_property $leaf ref_name]
  set best_spread [lane_spread]
  foreach size $lane_leaf_sizes {
    replace_cell $leaf $size
    set spread [lane_spread]
    if {$spread < $best_spread - 0.002} {
      set best $size
      set best_spread $spread
    }
  }
  replace_cell $leaf $best
  set_dont_touch $leaf
}
set arrivals [lane_arrivals]
flow::say [format "lane clock pins %s ns at slow after the leaves were sized, spread %.3f ns" \
  [join [lmap value $arrivals {format %.3f $value}] " "] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# Buffer bare ports
# Setup repair may take out a port's buffer, and the scan output gates and two lane scan outputs drive
# their ports directly. Clock ports keep their roots.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bare 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_ports} {
      continue
    }
    set logic {}
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} {
        lappend logic $iterm
      }
    }
    set box [$bterm getBBox]
    set place [list [flow::microns [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]] \
      [flow::microns [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]]]
    if {[$bterm getIoType] eq "OUTPUT" && $driver ne "" && $driver in $logic} {
      insert_buffer -buffer_cell $::port_buffer -net [$net getName] -location $place \
        -buffer_name port_buffer_$::port_buffers -net_name port_net_$::port_buffers
    } elseif {[$bterm getIoType] eq "INPUT" && [llength $logic]} {
      set pins [lmap iterm $logic {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell $::port_buffer -load_pins $pins -location $place \
        -buffer_name port_buffer_$::port_buffers -net_name port_net_$::port_buffers
    } else {
      continue
    }
    incr ::port_buffers
    incr bare
  }
  flow::say "$bare ports without a buffer of their own given one"
}
set port_buffers 0

# Legalize and reroute what changed
# Every net of a new, resized or moved cell loses its wires and is routed again, and antennas are repaired
# on the new wires.
proc reroute {placed before} {
  set block [ord::get_db_block]
  set unchanged {}
  foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend unchanged $inst
    }
  }
  legalize_locked $unchanged

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  flow::say "[dict size $touched] nets of new or changed cells to route again"
  global_route -end_incremental -allow_congestion
  route_changed_nets
}

# Repair on the extracted wires
repair_rules
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
buffer_bare_ports
reroute $placed $before

# Repair design rules again on the new wires
# The first round's buffers and rerouted nets are measured once more, and what still breaks a limit is
# repaired and routed again.
extract_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_electrical_first.rpt]
lassign [snapshot] placed before
global_route -start_incremental
repair_rules
buffer_bare_ports
reroute $placed $before

# A last hold repair, where the settings ask for it
# The second round of design-rule repair buffers loads on the new wires and so speeds up paths that the first
# hold repair had padded. In release 2.1's first build a corner-turn write bit into two SRAMs went from 0.05 ns
# of fast hold before this stage to 0.01 ns after it, and to -9 ps in sign-off's extraction.
if {[info exists eco_last_hold_margin]} {
  extract_routed
  lassign [snapshot] placed before
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_last_hold_margin
  reroute $placed $before
}

# Fill the rows
filler_placement $fill_cells
global_connect
require_supplies
check_placement -verbose

extract_routed
report_scenes "repaired" eco_repaired_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_electrical.rpt]

save_stage
