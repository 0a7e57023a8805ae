# Top pipeline placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]

# Walk the netlist through logic
# Registers, blocks and ports end a walk. The walks are short, because every pipeline stage is at most a
# few gates from the next.
proc is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getName] in [list $::scan_flop $::clock_gate_cell]}]
}

proc starts_of {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_end $inst]} {
    return [concat $found [list $inst]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[starts_of [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $found]
}

proc ends_of {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_end $inst]} {
      lappend found $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[ends_of [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc single_register {items} {
  if {[llength $items] != 1} {
    return ""
  }
  set inst [lindex $items 0]
  if {[catch {[$inst getMaster] getName} master] || $master ne $::scan_flop} {
    return ""
  }
  return $inst
}

proc register_output {inst} {
  return [[$inst findITerm Q] getNet]
}

proc input_net {inst} {
  return [[$inst findITerm D] getNet]
}

proc centroid {items} {
  set points {}
  foreach item $items {
    if {[catch {center $item} point]} {
      set box [[ord::get_db_block] findBTerm $item]
      if {$box eq "NULL"} {
        continue
      }
      set box [$box getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend points $point
  }
  if {![llength $points]} {
    return {}
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

# Trace the chains
# A chain runs between a lane pin (or the clk_qtr gate's enable) and the logic that it serves. Registers
# that pass one bit to one lane are the lane's own stages, and registers named as shared stages carry a
# bit to every lane. Each chain is listed from its root logic outwards.
set chains {}
proc add_chain {registers root destination} {
  lappend ::chains [list $registers $root $destination]
}

proc trace_outbound {net destination} {
  set own {}
  set register [single_register [starts_of $net]]
  while {$register ne "" && ![string match $::pipeline_shared_pattern [$register getName]] && \
         ($own eq "" || [llength [ends_of [register_output $register]]] == 1)} {
    set own [linsert $own 0 $register]
    set register [single_register [starts_of [input_net $register]]]
  }
  set shared {}
  while {$register ne "" && [string match $::pipeline_shared_pattern [$register getName]]} {
    set shared [linsert $shared 0 $register]
    set register [single_register [starts_of [input_net $register]]]
  }
  set first [lindex [concat $shared $own] 0]
  if {$first eq ""} {
    return
  }
  set root [centroid [starts_of [input_net $first]]]
  if {$root eq ""} {
    set root [center $first]
  }
  add_chain [concat $shared $own] $root $destination
}

proc trace_inbound {net destination} {
  set own {}
  set register [single_register [ends_of $net]]
  while {$register ne "" && ![string match $::pipeline_shared_pattern [$register getName]] && \
         [llength [starts_of [input_net $register]]] == 1} {
    lappend own $register
    set register [single_register [ends_of [register_output $register]]]
  }
  set shared {}
  while {$register ne "" && [string match $::pipeline_shared_pattern [$register getName]]} {
    lappend shared $register
    set register [single_register [ends_of [register_output $register]]]
  }
  set last [lindex [concat $own $shared] end]
  if {$last eq ""} {
    return
  }
  set root [centroid [ends_of [register_output $last]]]
  if {$root eq ""} {
    set root [center $last]
  }
  add_chain [lreverse [concat $own $shared]] $root $destination
}

foreach lane [instances_of $lane_master] {
  set name [$lane getName]
  set chain_index 0
  foreach iterm [$lane getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $pipeline_lane_pins {
      if {[string match $pattern $pin_name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }

    # End each chain south of its lane pin
    # The chains of one lane take the offsets in turn, so that their runs along the clock channel are spread
    # over its depth.
    set offset [lindex $pipeline_lane_offsets [expr {$chain_index % [llength $pipeline_lane_offsets]}]]
    incr chain_index
    set box [$iterm getBBox]
    set destination [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [flow::dbu $offset]}]]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      trace_outbound [$iterm getNet] $destination
    } else {
      trace_inbound [$iterm getNet] $destination
    }
  }
}
set gate [lindex [instances_of $clock_gate_cell] 0]
set gate_box [$gate getBBox]
trace_outbound [[$gate findITerm GATE] getNet] \
  [list [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]]
flow::say "[llength $chains] pipeline chains traced"

# Find the passages between the SRAM columns
# A wire crosses the SRAM rows in the west strip, in a column channel or in the east strip. Cells can stand
# only in the strips, so a stage that falls into a column channel is moved along its route to a row.
set bank_boxes [lmap inst [instances_of $bank_master] {$inst getBBox}]
set bank_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]
set bank_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]
set passages [list [expr {([$core xMin] + $bank_west) / 2}] [expr {($bank_east + [$core xMax]) / 2}]]
set edges [lsort -integer -unique [concat [lmap box $bank_boxes {$box xMin}] [lmap box $bank_boxes {$box xMax}]]]
foreach {east west} [lrange $edges 1 end-1] {
  lappend passages [expr {($east + $west) / 2}]
}

# Map the rows on a 10 um grid
# A stage point counts as placeable where its grid square holds part of a row.
set grid_step [flow::dbu 10.0]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
array set row_grid {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set i [expr {([$box xMin] - $grid_x0) / $grid_step}]} {$i <= ([$box xMax] - 1 - $grid_x0) / $grid_step} {incr i} {
    for {set j [expr {([$box yMin] - $grid_y0) / $grid_step}]} {$j <= ([$box yMax] - 1 - $grid_y0) / $grid_step} {incr j} {
      set row_grid($i,$j) 1
    }
  }
}
proc placeable {point} {
  lassign $point x y
  set i [expr {($x - $::grid_x0) / $::grid_step}]
  set j [expr {($y - $::grid_y0) / $::grid_step}]
  return [info exists ::row_grid($i,$j)]
}


# Walk along a route to the nearest row
proc settle {points arc} {
  set length [route_length $points]
  set step [flow::dbu 5.0]
  for {set offset 0} {$offset <= $length} {incr offset $step} {
    foreach candidate [list [expr {$arc - $offset}] [expr {$arc + $offset}]] {
      if {$candidate >= 0 && $candidate <= $length && [placeable [point_at $points $candidate]]} {
        return [point_at $points $candidate]
      }
    }
  }
  error "no row along the route from [lindex $points 0] to [lindex $points end]"
}

# Choose a route
# Each route turns once to run along a passage or one of its own ends. Of the shortest, the one with the
# most stages on rows is taken.
proc best_route {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set best {}
  foreach passage [concat [list $x0 $x1] $::passages] {
    set points [list $from [list $passage $y0] [list $passage $y1] $to]
    set length [route_length $points]
    set missing 0
    for {set stage 1} {$stage <= $count} {incr stage} {
      if {![placeable [point_at $points [expr {$length * $stage / $count}]]]} {
        incr missing
      }
    }
    set score [list $length $missing]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] || \
        ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $points]
    }
  }
  return [lindex $best 1]
}

# Place the shared stages
# A stage shared by all lanes stands at its share of the route to one of its lanes. Of these spots, the one
# that keeps the longest hop of every chain through it shortest is taken.
set shared_spots [dict create]
set candidates [dict create]
set users [dict create]
foreach chain $chains {
  lassign $chain registers root destination
  set count [llength $registers]
  set points [best_route $root $destination $count]
  set length [route_length $points]
  set index 0
  foreach register $registers {
    incr index
    set name [$register getName]
    if {![string match $pipeline_shared_pattern $name]} {
      continue
    }
    dict lappend candidates $name [settle $points [expr {$length * $index / $count}]]
    dict lappend users $name [list $root $destination $index $count]
  }
}
dict for {name spots} $candidates {
  set best ""
  foreach spot $spots {
    set worst 0
    foreach user [dict get $users $name] {
      lassign $user root destination index count
      set worst [expr {max($worst, double([route_length [list $root $spot]]) / $index, \
        double([route_length [list $spot $destination]]) / max(1, $count - $index))}]
    }
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $spot]
    }
  }
  dict set shared_spots $name [list 0 [lindex $best 1]]
}

# Place each lane's own stages
# They share the rest of the route from the last shared stage, so the last one stands at the lane pin.
set targets [dict create]
set worst_hop 0
foreach chain $chains {
  lassign $chain registers root destination
  set start $root
  set own {}
  foreach register $registers {
    set name [$register getName]
    if {[dict exists $shared_spots $name]} {
      set start [lindex [dict get $shared_spots $name] 1]
      dict set targets $name $start
    } else {
      lappend own $name
    }
  }
  set count [llength $own]
  set points [best_route $start $destination $count]
  set length [route_length $points]
  set previous $start
  set index 0
  foreach name $own {
    incr index
    set spot [settle $points [expr {$length * $index / $count}]]
    dict set targets $name $spot
    set worst_hop [expr {max($worst_hop, [route_length [list $previous $spot]])}]
    set previous $spot
  }
}

# Move the registers
# Registers that go to one spot are laid out in a small block around it, and leave any fence they were in.
set crowds [dict create]
dict for {name spot} $targets {
  dict lappend crowds $spot $name
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
dict for {spot names} $crowds {
  set columns [expr {max(1, int(ceil(sqrt([llength $names] / 4.0))))}]
  set index 0
  foreach name $names {
    set inst [$block findInst $name]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {[lindex $spot 0] + round(($column - $columns / 2.0) * [[$inst getMaster] getWidth])}]
    set y [expr {[lindex $spot 1] + ($row - ([llength $names] / $columns) / 2) * $row_height}]
    $inst setLocation [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}] \
      [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    $inst setPlacementStatus PLACED
    incr index
    incr moved
  }
}

# Bring the logic between stages along
# A gate whose every neighbour is a moved stage or another such gate, such as the OR that merges the lanes'
# answers, stays where global placement left it unless it is moved too. Left behind at the south edge, the
# answer merge crossed both SRAM rows twice for every bit. Each such gate goes to the centre of its
# neighbours, over a few rounds so that short trees and the buffers that placement put in them settle.
set follows [dict create]
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 || [llength [$net getBTerms]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return [lsort -unique $found]
}
set front [lmap name [dict keys $targets] {$block findInst $name}]
for {set depth 0} {$depth < $pipeline_follow_depth} {incr depth} {
  set next {}
  foreach inst $front {
    foreach gate [neighbours $inst] {
      if {![[$gate getMaster] isBlock] && ![dict exists $targets [$gate getName]] && \
          ![dict exists $follows [$gate getName]] && [[$gate getMaster] getName] ne $scan_flop && \
          [$gate getGroup] eq "NULL" && [$gate getPlacementStatus] eq "PLACED"} {
        dict set follows [$gate getName] $gate
        lappend next $gate
      }
    }
  }
  set front $next
}
set carried {}
for {set round 0} {$round < 2 * $pipeline_follow_depth} {incr round} {
  dict for {name gate} $follows {
    set around [neighbours $gate]
    if {![llength $around]} {
      continue
    }
    set free 0
    foreach other $around {
      if {![dict exists $targets [$other getName]] && ![dict exists $follows [$other getName]]} {
        set free 1
        break
      }
    }
    if {$free} {
      continue
    }
    lassign [centroid $around] x y
    $gate setLocation [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $x))}] \
      [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    $gate setPlacementStatus PLACED
    lappend carried $name
  }
}
flow::say "[llength [lsort -unique $carried]] gates between stages moved with them"
flow::say [format "%d pipeline registers placed at %d spots, longest hop between stages %.0f um" \
  $moved [dict size $crowds] [flow::microns $worst_hop]]
if {[flow::microns $worst_hop] > $pipeline_hop_limit} {
  error "a pipeline hop of [format %.0f [flow::microns $worst_hop]] um exceeds $pipeline_hop_limit um"
}

# Report each lane's chains
foreach chain $chains {
  lassign $chain registers root destination
  set last [[lindex $registers end] getName]
  set spots [lmap register $registers {dict get $targets [$register getName]}]
  set hops [list [route_length [list $root [lindex $spots 0]]]]
  foreach a [lrange $spots 0 end-1] b [lrange $spots 1 end] {
    lappend hops [route_length [list $a $b]]
  }
  lappend hops [route_length [list [lindex $spots end] $destination]]
  set chain_report($last) [join [lmap hop $hops {format %.0f [flow::microns $hop]}] " "]
}
set channel [open [report_path pipelines.rpt] w]
puts $channel "Pipeline chains, hops in um from the root logic through each stage to the lane pin"
foreach name [lsort -dictionary [array names chain_report]] {
  puts $channel [format "%-48s %s" $name $chain_report($name)]
}
close $channel
flow::say "wrote [report_path pipelines.rpt]"

save_stage
