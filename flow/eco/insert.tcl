# ECO insertion of the changed logic

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] .. top corners.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Time the start database
open_modes
extract_routed
report_scenes "start" eco_start_slack.rpt

set block [ord::get_db_block]
eco::write_start_cells [flow::env ECO_START_CELLS]
eco::read_start_cells [flow::env ECO_START_CELLS]
eco::clear_log
eco::clear_touched
source [flow::env ECO_PATCH]
set touched {}
set eco_removing [dict create]
foreach name $eco_removed {
  dict set eco_removing $name 1
}

# Create the new nets
# The patch names every net that the copied cones drive. New register outputs keep the register's name.
set new_nets [dict create]
foreach entry $eco_cells {
  lassign $entry name master kind pins
  foreach pin $pins {
    lassign $pin pin_name reference
    lassign $reference ref_kind ref_name
    if {$ref_kind eq "new" && ![dict exists $new_nets $ref_name]} {
      if {[$block findNet $ref_name] ne "NULL"} {
        error "net $ref_name of the patch is already in the database"
      }
      dict set new_nets $ref_name [odb::dbNet_create $block $ref_name]
    }
  }
}
flow::say "[dict size $new_nets] new nets"

# Create the new cells
# New registers take the scan flop at once, with the functional pins of the synthesized flop.
set new_cells [dict create]
set registers {}
foreach entry $eco_cells {
  lassign $entry name master kind pins peers
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name of the patch is already in the database"
  }
  if {$kind eq "register"} {
    set master $scan_flop
  }
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "the database has no cell $master"
  }
  set inst [odb::dbInst_create $block $db_master $name]
  dict set new_cells $name $inst
  eco::log added $inst [expr {$kind eq "register" ? "new register of the changed design, scan flop" : "gate of a changed cone"}]
  if {$kind eq "register"} {
    lappend registers [list $inst $peers]
  }
}
flow::say "[dict size $new_cells] new cells, [llength $registers] of them registers"

# Resolve a reference of the patch
# Existing nets are taken at the copy of their buffer tree nearest to the pin. Constants get a tie cell each.
set ties 0
proc resolve_reference {reference point} {
  global block new_nets ties
  lassign $reference kind name
  switch $kind {
    new {
      return [dict get $new_nets $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of the patch is not in the database"
      }
      return [eco::nearest_copy $net $point]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name of the patch is not connected in the database"
      }
      return [eco::nearest_copy [$bterm getNet] $point]
    }
    const {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$name ? "L_HI" : "L_LO"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::eco_prefix}_tie_$ties]
      set net [odb::dbNet_create $block ${::eco_prefix}_tie_${ties}_net]
      [$inst findITerm $pin] connect $net
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      eco::log added $inst "constant input of a changed cone"
      incr ties
      return $net
    }
  }
  error "reference $reference is of no known kind"
}

# Find where each new cell goes
# A gate that reads only start nets driven close together stands beside their drivers. The new registers of
# one bus stand together at the middle of the changed registers that they reach, so a counter stays compact.
proc driver_points {entry} {
  global block
  set points {}
  foreach pin [lindex $entry 3] {
    lassign [lindex $pin 1] kind name
    if {$kind eq "net"} {
      lappend points [eco::net_point [$block findNet $name]]
    } elseif {$kind eq "port"} {
      lappend points [eco::net_point [[$block findBTerm $name] getNet]]
    } elseif {$kind ne "clock"} {
      return {}
    }
  }
  return [lsearch -all -inline -not -exact $points {}]
}

proc middle {points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  return [list $x $y]
}

proc outputs_of {entry} {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  set nets {}
  foreach pin [lindex $entry 3] {
    lassign [lindex $pin 1] kind name
    if {$kind eq "new" && [[$master findMTerm [lindex $pin 0]] getIoType] eq "OUTPUT"} {
      lappend nets $name
    }
  }
  return $nets
}

proc bus_of {name} {
  regsub {\\\[[0-9]+\\\]} [lindex [split $name $] 0] {} bus
  return $bus
}

# Readers of each new net
set readers [dict create]
set entries [dict create]
foreach entry $eco_cells {
  dict set entries [lindex $entry 0] $entry
  foreach pin [lindex $entry 3] {
    lassign [lindex $pin 1] kind name
    if {$kind eq "new"} {
      dict lappend readers $name [lindex $entry 0]
    }
  }
}
set changed_registers [dict create]
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  dict set changed_registers $name [center [$block findInst $name]]
  lassign $reference kind net
  if {$kind eq "new"} {
    dict lappend readers $net $name
  }
}

# Registers that each cell reaches
# One set passes through new registers and one stops at them. The sets grow until they settle, because
# counters loop back through their own registers.
proc reach {through} {
  global eco_cells readers changed_registers entries
  set reach [dict create]
  foreach name [dict keys $changed_registers] {
    dict set reach $name [list $name]
  }
  set growing 1
  while {$growing} {
    set growing 0
    foreach entry $eco_cells {
      set name [lindex $entry 0]
      set found [expr {[dict exists $reach $name] ? [dict get $reach $name] : {}}]
      foreach net [outputs_of $entry] {
        if {![dict exists $readers $net]} {
          continue
        }
        foreach reader [dict get $readers $net] {
          if {[dict exists $entries $reader] && [lindex [dict get $entries $reader] 2] eq "register" && !$through} {
            lappend found $reader
          } elseif {[dict exists $reach $reader]} {
            lappend found {*}[dict get $reach $reader]
          }
        }
      }
      set found [lsort -unique $found]
      if {![dict exists $reach $name] || $found ne [dict get $reach $name]} {
        dict set reach $name $found
        set growing 1
      }
    }
  }
  return $reach
}
set reach_all [reach 1]
set reach_direct [reach 0]

# Place the buses
set buses [dict create]
foreach entry $eco_cells {
  if {[lindex $entry 2] eq "register"} {
    dict lappend buses [bus_of [lindex $entry 0]] [lindex $entry 0]
  }
}
set positions [dict create]
set bus_places [dict create]
dict for {bus members} $buses {
  set targets [lsort -unique [concat {*}[lmap member $members {dict get $reach_all $member}]]]
  if {[llength $targets]} {
    set place [middle [lmap target $targets {dict get $changed_registers $target}]]
  } else {
    set peers [lsort -unique [concat {*}[lmap member $members {lindex [dict get $entries $member] 4}]]]
    set place [middle [lmap peer $peers {center [$block findInst $peer]}]]
  }
  dict set bus_places $bus $place
  foreach member $members {
    dict set positions $member $place
  }
  flow::say "bus $bus of [llength $members] registers placed for [llength $targets] changed registers"
}

set bus_members $buses

# Place the gates
# Gates that feed a new bus stand at its place, so a counter's carry chain stays short. The others start at
# the middle of the registers that they feed and then move, round by round, to the middle of the cells that
# they connect to, within the changed registers' reach: a read multiplexer gate settles between its data
# registers and its read data register. Nets of many pins, such as resets and enables, pull on nothing.
set by_rule [dict create sources 0 buses 0 neighbours 0]
set floating {}
set bus_gates {}
foreach entry $eco_cells {
  set name [lindex $entry 0]
  if {[lindex $entry 2] eq "register"} {
    continue
  }
  set sources [driver_points $entry]
  if {[llength $sources]} {
    set centre [middle $sources]
    if {[tcl::mathfunc::max {*}[lmap point $sources {eco::distance $point $centre}]] <= [flow::dbu $eco_source_span]} {
      dict set positions $name $centre
      dict incr by_rule sources
      continue
    }
  }
  set buses {}
  set points {}
  foreach target [dict get $reach_direct $name] {
    if {[dict exists $changed_registers $target]} {
      lappend points [dict get $changed_registers $target]
    } else {
      lappend buses [dict get $bus_places [bus_of $target]]
    }
  }
  if {[llength $buses]} {
    dict set positions $name [middle $buses]
    lappend bus_gates $entry
    dict incr by_rule buses
  } elseif {[llength $points]} {
    dict set positions $name [middle $points]
    lappend floating $entry
    dict incr by_rule neighbours
  } else {
    error "new gate $name reaches no register"
  }
}

# Find room for each bus
# The rows beside the register bank are nearly full, so a bus and its gates put down at one point were
# spread by the legalizer over some 60 um, and the carry chain paid for that wire at every stage. Each bus
# goes instead to the nearest window with free rows for its cells, its registers in bit order along the
# window's rows, and its gates then settle among their neighbours inside the window.
proc area_of {master} {
  set master [[ord::get_db] findMaster $master]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc add_area {grid_name box area_scale} {
  upvar $grid_name grid
  global bin
  lassign $box low_x low_y high_x high_y
  for {set column [expr {$low_x / $bin}]} {$column <= ($high_x - 1) / $bin} {incr column} {
    for {set row [expr {$low_y / $bin}]} {$row <= ($high_y - 1) / $bin} {incr row} {
      set overlap [expr {(min($high_x, ($column + 1) * $bin) - max($low_x, $column * $bin)) * \
                         double(min($high_y, ($row + 1) * $bin) - max($low_y, $row * $bin))}]
      dict incr grid "$column $row" [expr {round($overlap * $area_scale)}]
    }
  }
}

set bin [flow::dbu $eco_bus_bin]
set room [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  add_area room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set used [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box dx] > $bin || [$box dy] > $bin} {
    add_area used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  } else {
    dict incr used "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]" \
      [expr {[$box dx] * [$box dy]}]
  }
}

proc free_in {column row span} {
  global room used
  set free 0
  for {set i 0} {$i < $span} {incr i} {
    for {set j 0} {$j < $span} {incr j} {
      set key "[expr {$column + $i}] [expr {$row + $j}]"
      if {![dict exists $room $key]} {
        return 0
      }
      set free [expr {$free + [dict get $room $key] - ([dict exists $used $key] ? [dict get $used $key] : 0)}]
    }
  }
  return $free
}

set first_span 1
set last_span [expr {round(double($eco_bus_window) / $eco_bus_bin)}]
set radius [expr {round(double($eco_bus_radius) / $eco_bus_bin)}]
set bus_boxes [dict create]
dict for {bus members} $bus_members {
  set cells [concat $members [lmap entry $bus_gates {expr {[dict get $positions [lindex $entry 0]] eq [dict get $bus_places $bus] ? [lindex $entry 0] : [continue]}}]]
  set need [expr {$eco_bus_room * [tcl::mathop::+ {*}[lmap name $cells {area_of [expr {[lindex [dict get $entries $name] 2] eq "register" ? $scan_flop : [lindex [dict get $entries $name] 1]}]}]]}]
  lassign [dict get $bus_places $bus] target_x target_y
  set best {}
  for {set span $first_span} {$span <= $last_span && $best eq ""} {incr span} {
    set best_distance {}
    for {set column [expr {$target_x / $bin - $radius}]} {$column <= $target_x / $bin + $radius} {incr column} {
      for {set row [expr {$target_y / $bin - $radius}]} {$row <= $target_y / $bin + $radius} {incr row} {
        set centre [list [expr {round(($column + $span / 2.0) * $bin)}] [expr {round(($row + $span / 2.0) * $bin)}]]
        set distance [eco::distance $centre [list $target_x $target_y]]
        if {$best_distance ne "" && $distance >= $best_distance} {
          continue
        }
        if {[free_in $column $row $span] >= $need} {
          set best [list $column $row]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no window of up to [expr {$last_span * $eco_bus_bin}] um within $eco_bus_radius um of bus $bus has room for its [llength $cells] cells"
  }
  incr span -1
  lassign $best column row
  set box [list [expr {$column * $bin}] [expr {$row * $bin}] [expr {($column + $span) * $bin}] [expr {($row + $span) * $bin}]]
  dict set bus_boxes $bus $box
  lassign $box low_x low_y high_x high_y
  set place [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
  dict set bus_places $bus $place

  # Lay the registers out in bit order
  set order [lsort -command {apply {{a b} {
    regexp {\\\[([0-9]+)\\\]} $a - first
    regexp {\\\[([0-9]+)\\\]} $b - second
    expr {$first - $second}
  }}} $members]
  set columns [expr {max(1, int(($high_x - $low_x) / ([[[ord::get_db] findMaster $scan_flop] getWidth] * 1.5)))}]
  set rows [expr {int(ceil([llength $order] / double($columns)))}]
  set index 0
  foreach member $order {
    set row_index [expr {$index / $columns}]
    set column_index [expr {$row_index % 2 ? $columns - 1 - $index % $columns : $index % $columns}]
    dict set positions $member [list [expr {round($low_x + ($column_index + 0.5) * ($high_x - $low_x) / double($columns))}] \
                                     [expr {round($low_y + ($row_index + 0.5) * ($high_y - $low_y) / double($rows))}]]
    incr index
  }
  foreach name $cells {
    if {[lindex [dict get $entries $name] 2] ne "register"} {
      dict set positions $name $place
    }
  }
  flow::say [format "bus %s and %d gates moved %.1f um to a window of %.0f um with %.0f um2 free for %.0f um2" $bus \
    [expr {[llength $cells] - [llength $members]}] [flow::microns $best_distance] [expr {$span * $eco_bus_bin}] \
    [expr {[free_in $column $row $span] / double([flow::dbu 1]) ** 2}] [expr {$need / $eco_bus_room / double([flow::dbu 1]) ** 2}]]
}
set gate_boxes [dict create]
foreach entry $bus_gates {
  set name [lindex $entry 0]
  dict for {bus place} $bus_places {
    if {[dict get $positions $name] eq $place} {
      dict set gate_boxes $name [dict get $bus_boxes $bus]
    }
  }
}
lappend floating {*}[lmap entry $bus_gates {expr {[dict exists $gate_boxes [lindex $entry 0]] ? $entry : [continue]}}]

set reach_box [list {*}[middle [dict values $changed_registers]] {*}[middle [dict values $changed_registers]]]
foreach point [dict values $changed_registers] {
  lassign $point x y
  set reach_box [list [expr {min([lindex $reach_box 0], $x)}] [expr {min([lindex $reach_box 1], $y)}] \
                      [expr {max([lindex $reach_box 2], $x)}] [expr {max([lindex $reach_box 3], $y)}]]
}
set margin [flow::dbu $eco_reach_margin]
lassign $reach_box low_x low_y high_x high_y
set reach_box [list [expr {$low_x - $margin}] [expr {$low_y - $margin}] [expr {$high_x + $margin}] [expr {$high_y + $margin}]]

proc neighbour_points {entry} {
  global block positions readers changed_registers eco_fanout_limit
  set name [lindex $entry 0]
  set outputs [outputs_of $entry]
  set points {}
  foreach pin [lindex $entry 3] {
    lassign [lindex $pin 1] kind net_name
    if {$kind eq "net" || $kind eq "port"} {
      set net [expr {$kind eq "net" ? [$block findNet $net_name] : [[$block findBTerm $net_name] getNet]}]
      if {[llength [$net getITerms]] <= $eco_fanout_limit} {
        lappend points [eco::net_point [eco::nearest_copy $net [dict get $positions $name]]]
      }
    } elseif {$kind eq "new" && $net_name in $outputs} {
      if {[dict exists $readers $net_name]} {
        foreach reader [dict get $readers $net_name] {
          lappend points [expr {[dict exists $changed_registers $reader] ? [dict get $changed_registers $reader] : [dict get $positions $reader]}]
        }
      }
    } elseif {$kind eq "new"} {
      foreach {other place} $positions {
        if {[dict exists $::cell_outputs $other $net_name]} {
          lappend points $place
        }
      }
    }
  }
  return [lsearch -all -inline -not -exact $points {}]
}

set cell_outputs [dict create]
foreach entry $eco_cells {
  foreach net [outputs_of $entry] {
    dict set cell_outputs [lindex $entry 0] $net 1
  }
}

# Put each new cone's last gate where the old one stood
# A gate that drives a changed register input takes the place of the start cell that drove that input, when
# the change removes it, so that the new cone's wires follow the old cone's routes. The other gates of the
# cone then settle among their neighbours around it.
set held_gates [dict create]
if {$eco_place_at_old_driver} {
  set drivers_of [dict create]
  dict for {name outputs} $cell_outputs {
    foreach net [dict keys $outputs] {
      dict set drivers_of $net $name
    }
  }
  foreach entry $eco_reconnect {
    lassign $entry name pin reference
    lassign $reference kind net_name
    set old [[[$block findInst $name] findITerm $pin] getNet]
    if {$kind ne "new" || ![dict exists $drivers_of $net_name] || $old eq "NULL"} {
      continue
    }
    set driver [driver_of $old]
    if {$driver eq "NULL" || ![dict exists $eco_removing [[$driver getInst] getName]]} {
      continue
    }
    set gate [dict get $drivers_of $net_name]
    if {[lindex [dict get $entries $gate] 2] ne "register" && ![dict exists $held_gates $gate]} {
      dict set positions $gate [center [$driver getInst]]
      dict set held_gates $gate 1
    }
  }

  # Gates that feed only held gates go with them, so each bit's cone stays together.
  set growing 1
  while {$growing} {
    set growing 0
    foreach entry $eco_cells {
      set name [lindex $entry 0]
      if {[lindex $entry 2] eq "register" || [dict exists $held_gates $name]} {
        continue
      }
      set loads {}
      foreach net [outputs_of $entry] {
        if {[dict exists $readers $net]} {
          lappend loads {*}[lsearch -all -inline -not -exact [dict get $readers $net] $name]
        }
      }
      if {[llength $loads] && [llength [lmap load $loads {expr {[dict exists $held_gates $load] ? [continue] : $load}}]] == 0} {
        dict set positions $name [middle [lmap load $loads {dict get $positions $load}]]
        dict set held_gates $name 1
        set growing 1
      }
    }
  }
  flow::say "[dict size $held_gates] gates placed where the cells that they replace stood, or beside them"
}

for {set round 0} {$round < $eco_place_rounds} {incr round} {
  foreach entry $floating {
    if {[dict exists $held_gates [lindex $entry 0]]} {
      continue
    }
    set points [neighbour_points $entry]
    if {![llength $points]} {
      continue
    }
    lassign [middle $points] x y
    set name [lindex $entry 0]
    lassign [expr {[dict exists $gate_boxes $name] ? [dict get $gate_boxes $name] : $reach_box}] low_x low_y high_x high_y
    dict set positions [lindex $entry 0] [list [expr {min(max($x, $low_x), $high_x)}] [expr {min(max($y, $low_y), $high_y)}]]
  }
}
flow::say "gates placed by their sources: [dict get $by_rule sources], at new buses: [dict get $by_rule buses], among their neighbours: [dict get $by_rule neighbours]"

# Report where the new cells go
# Each cell's nearest start register names the unit beside which it stands.
set start_flops [lmap inst [instances_of $scan_flop] {expr {[eco::is_start $inst] ? $inst : [continue]}}]
set beside [dict create]
foreach {name place} $positions {
  if {![dict exists $new_cells $name]} {
    continue
  }
  set best {}
  set best_distance {}
  foreach inst $start_flops {
    set distance [eco::distance [center $inst] $place]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  dict incr beside [lindex [split $best "\\"] 0]
}
dict for {unit count} $beside {
  flow::say "$count new cells placed beside $unit"
}

# Connect the new cells
foreach entry $eco_cells {
  lassign $entry name master kind pins
  set inst [dict get $new_cells $name]
  set point [dict get $positions $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  foreach pin $pins {
    lassign $pin pin_name reference
    if {[lindex $reference 0] eq "clock"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin_name"
    }
    set net [resolve_reference $reference $point]
    $iterm connect $net
    lappend touched [$net getName]
  }
}

# Reconnect the changed inputs
# A pin already on a copy of the wanted net keeps its net. The old net loses a load, and what then drives
# nothing is swept below.
set sweep {}
set moved 0
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [resolve_reference $reference [center $inst]]
  if {$old ne "NULL" && [eco::root $old] eq [eco::root $net]} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched [$net getName]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    lappend sweep $old
  }
  incr moved
}
flow::say "$moved changed inputs reconnected"

# Sweep the dead logic
# A gate or buffer whose outputs drive nothing goes, with the antenna diodes on its nets, and so does what
# then drives nothing in turn. Registers, macros and clock gates stay.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::antenna_cell]} {
      incr count
    }
  }
  return $count
}

set removed 0
set swept {}
set sweep [lmap net $sweep {$net getName}]
while {[llength $sweep]} {
  set sweep [lassign $sweep name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [live_loads $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  if {[llength [lmap output $outputs {expr {[live_loads $output] ? 1 : [continue]}}]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sweep [[$iterm getNet] getName]
      lappend touched [[$iterm getNet] getName]
    }
  }
  eco::log removed $inst "drives nothing once the changed inputs take the new cones"
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  incr removed
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      set diode [$iterm getInst]
      eco::log removed $diode "antenna diode of a removed net"
      lappend swept [$diode getName]
      odb::dbInst_destroy $diode
      incr removed
    }
    odb::dbNet_destroy $output
  }
}
flow::say "$removed dead cells removed"

# Compare with the predicted removal
# The sign-off configuration lists the predicted cells, so any other removal is an error here.
set swept [lsort $swept]
set predicted [lsort $eco_removed]
if {$swept ne $predicted} {
  set extra [lmap name $swept {expr {$name in $predicted ? [continue] : $name}}]
  set missing [lmap name $predicted {expr {$name in $swept ? [continue] : $name}}]
  error "the sweep removed [llength $swept] cells against [llength $predicted] predicted: not predicted {$extra}, kept {$missing}"
}
flow::say "the removed cells are the [llength $predicted] that the changed logic step predicted"

# Clock the new registers
# Each bus takes leaves of its peers' clock tree that have room below the tree builder's cluster size, all
# below one buffer of the tree, as deep in the tree as the room allows. Sign-off derates only the part of
# the clock paths that two registers do not share, and a counter's carry chain runs between its own
# registers: on the nearest leaves its paths shared the tree only down to the trunk, and lost 0.29 ns.
# Among the groups of the same depth the one nearest to the bus is taken, and each register then takes the
# nearest leaf of the group.
proc leaf_parent {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : {}}]
}

proc leaf_arrival {leaf} {
  set driver [driver_of $leaf]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [clock_arrival $pin [get_name [lindex [get_property $pin clocks] 0]] slow]
}

set leaf_loads [dict create]
set bus_registers [dict create]
foreach item $registers {
  dict lappend bus_registers [bus_of [[lindex $item 0] getName]] $item
}
dict for {bus items} $bus_registers {
  set place [dict get $bus_places $bus]
  set leaves [dict create]
  foreach item $items {
    foreach peer [lindex $item 1] {
      set peer_inst [$block findInst $peer]
      if {$peer_inst eq "NULL"} {
        continue
      }
      set leaf [[$peer_inst findITerm CLK] getNet]
      if {[driver_of $leaf] ne "NULL"} {
        dict set leaves [$leaf getName] $leaf
        if {![dict exists $leaf_loads [$leaf getName]]} {
          dict set leaf_loads [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}]
        }
      }
    }
  }

  # Group the leaves below each buffer of the tree, one level up at a time
  set chosen {}
  set ancestors [dict map {name leaf} $leaves {set leaf}]
  for {set level 1} {$level <= 16 && ![llength $chosen]} {incr level} {
    set ancestors [dict map {name net} $ancestors {expr {$net eq "" ? "" : [leaf_parent $net]}}]
    set groups [dict create]
    dict for {name net} $ancestors {
      set free [expr {$cts_cluster_size - [dict get $leaf_loads $name]}]
      if {$net ne "" && $free > 0} {
        dict lappend groups [$net getName] $name
      }
    }
    set best_distance {}
    dict for {parent names} $groups {
      set room [tcl::mathop::+ 0 {*}[lmap name $names {expr {$cts_cluster_size - [dict get $leaf_loads $name]}}]]
      if {$room < [llength $items]} {
        continue
      }
      set distances [lsort -integer [lmap name $names {eco::distance [eco::net_point [dict get $leaves $name]] $place}]]
      set distance [lindex $distances [expr {min([llength $items], [llength $distances]) - 1}]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set chosen $names
      }
    }
  }
  if {![llength $chosen]} {
    error "the clock leaves of the peers of $bus have no room for [llength $items] registers below one buffer"
  }

  foreach item $items {
    set inst [lindex $item 0]
    set best {}
    set best_distance {}
    foreach name $chosen {
      if {[dict get $leaf_loads $name] >= $cts_cluster_size} {
        continue
      }
      set distance [eco::distance [eco::net_point [dict get $leaves $name]] [center $inst]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    [$inst findITerm CLK] connect [dict get $leaves $best]
    dict incr leaf_loads $best
    lappend touched $best
    flow::say [format "%s clocked from %s, %.1f um from its driver" [$inst getName] $best [flow::microns $best_distance]]
  }
  set used [lsort -unique [lmap item $items {[[[lindex $item 0] findITerm CLK] getNet] getName}]]
  set times [lmap name $used {leaf_arrival [dict get $leaves $name]}]
  flow::say [format "bus %s clocked from %d leaves below one buffer %d levels up, arrivals %.3f ns apart at slow" \
    $bus [llength $used] [expr {$level - 1}] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Stitch the new registers into the nearest chain
# They go in behind the nearest start flop of the same clock tree, nearest first, and its chain successor
# moves behind the last of them.
proc chain_successor {flop} {
  set found {}
  foreach net [eco::buffer_class [[$flop findITerm Q] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($master eq $::scan_flop && $pin eq "SCD") || ($master eq $::scan_lockup_latch && $pin eq "D") ||
          ($master eq $::scan_out_gate && $pin eq "B" && [string match scan_out_gate_* [$inst getName]])} {
        lappend found $iterm
      }
    }
  }
  return $found
}

if {[llength $registers]} {
  set new_flops [lmap item $registers {lindex $item 0}]
  set root [clock_root [lindex $new_flops 0]]
  set middle [list [expr {round([tcl::mathop::+ {*}[lmap flop $new_flops {lindex [center $flop] 0}]] / double([llength $new_flops]))}] \
                   [expr {round([tcl::mathop::+ {*}[lmap flop $new_flops {lindex [center $flop] 1}]] / double([llength $new_flops]))}]]
  set anchor {}
  set anchor_distance {}
  foreach flop $start_flops {
    if {[llength [chain_successor $flop]] != 1 || [clock_root $flop] ne $root} {
      continue
    }
    set distance [eco::distance [center $flop] $middle]
    if {$anchor_distance eq "" || $distance < $anchor_distance} {
      set anchor $flop
      set anchor_distance $distance
    }
  }
  if {$anchor eq ""} {
    error "no start flop on $root can take the new registers into its chain"
  }
  set successor [lindex [chain_successor $anchor] 0]
  set order {}
  set last $anchor
  set left $new_flops
  while {[llength $left]} {
    set next [lindex $left 0]
    foreach flop $left {
      if {[eco::distance [center $flop] [center $last]] < [eco::distance [center $next] [center $last]]} {
        set next $flop
      }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set last $next
  }
  set data [[$anchor findITerm Q] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $data
    lappend touched [$data getName]
    set data [chain_output $flop]
  }
  set old [$successor getNet]
  $successor disconnect
  $successor connect $data
  lappend touched [$old getName] [$data getName]
  flow::say "[llength $order] registers stitched behind [$anchor getName], ahead of [[$successor getInst] getName]"

  # Take each scan enable from the nearest start flop
  foreach flop $new_flops {
    set nearest {}
    set nearest_distance {}
    foreach other $start_flops {
      set distance [eco::distance [center $other] [center $flop]]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    set enable [[$nearest findITerm SCE] getNet]
    [$flop findITerm SCE] connect $enable
    lappend touched [$enable getName]
  }
}

# Check the new cells
foreach {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}
global_connect
require_supplies

# Legalize the new cells
# The rows are full of fill cells, which are taken out here. The final stage puts back each one that no new
# cell covers, and fills only the gaps that are left.
eco::write_fill [flow::env ECO_START_FILL]
remove_fillers
eco::legalize
set displacement 0
foreach {name inst} $new_cells {
  set displacement [expr {max($displacement, [eco::distance [center $inst] [dict get $positions $name]])}]
}
flow::say [format "new cells legalized at most %.1f um from their targets" [flow::microns $displacement]]

# Take the changed nets off the routing
set touched [lsort -unique [lmap name $touched {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]]
foreach {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
eco::add_touched $touched
flow::say "[llength $touched] nets changed, [eco::unroute $touched] of them lose their wires"

save_stage
