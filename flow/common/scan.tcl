# Scan insertion helpers

# Swap the flops to scan flops
# A new instance takes over the connections by pin name and then the old name, so the register names
# of synthesis survive for equivalence and sign-off. The scan pins stay open until the chains are stitched.
proc swap_scan_flops {scan_flop sources} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_flop]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sources} {
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  flow::say "swapped $swapped flops to $scan_flop"
}

# Check registers
proc require_scan_registers {scan_flop clock_gate} {
  set db [ord::get_db]
  set others 0
  foreach register [all_registers -edge_triggered -cells] {
    set master [get_property $register ref_name]
    if {[[$db findMaster $master] isBlock]} {
      continue
    }
    if {$master ne $scan_flop && $master ne $clock_gate} {
      puts "flow: [get_full_name $register] is a $master, not a scan flop"
      incr others
    }
  }
  if {$others} {
    error "$others registers are left without scan"
  }
}

# Add scan cells and nets
set added_cells {}
proc add_cell {master_name name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

# Nets get names of their own, because a Verilog reader refuses a net and an instance of the same name.
proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Trace a clock pin to its tree
# Flops behind a clock gate belong to the gate's own tree, so the root is the port or the gate output.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return "gate [$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "the clock of [$flop getName] runs through more than 32 buffers"
}

# Build a buffer tree by location
# Loads are halved along their longer spread until each group fits the fanout limit, and each group gets a
# buffer at its centre. Every new level is grouped again until the port drives a single buffer.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

proc buffer_tree {port_name buffer limit} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "$port_name is not connected"
  }
  set items {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    $iterm disconnect
  }
  set stem [string map {[ _ ] {}} $port_name]
  set level 0
  while {1} {
    set groups [split_by_location $items $limit]
    set items {}
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set inst [add_cell $buffer ${stem}_tree_${level}_$index [list $x $y]]
      set out [add_net ${stem}_tree_${level}_${index}_out]
      [$inst findITerm X] connect $out
      foreach item $group {
        [lindex $item 2] connect $out
      }
      lappend items [list $x $y [$inst findITerm A]]
      incr index
    }
    incr level
    if {[llength $items] == 1} {
      break
    }
  }
  [lindex $items 0 2] connect $net
  return $level
}

# Remove a dead driver
# A tie or buffer that drove a scan output alone goes, and so does what fed only it.
proc remove_if_dead {inst} {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return
  }
  set out [output_net $inst]
  if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
    return
  }
  set feeders {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend feeders [$driver getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
  foreach feeder [lsort -unique $feeders] {
    remove_if_dead $feeder
  }
}

# Gather flops by clock tree
proc clock_trees {flops} {
  set trees [dict create]
  foreach flop $flops {
    dict lappend trees [clock_root $flop] $flop
  }
  dict for {root members} $trees {
    flow::say "[llength $members] flops on the tree of $root"
  }
  return $trees
}

# Order flops along a snake of bands
# The sort by band comes last, so that it decides the order and the position only orders a band.
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut an order into parts
# The parts are of equal length but the last, which may be shorter.
proc cut_order {ordered count} {
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
  return $parts
}

# Find synchronizer inputs
proc is_synchronizer_input {flop patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# Take a flop output for the chain
proc chain_output {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [add_net [string map {/ _ [ _ ] _ $ _} [$flop getName]]_scan_q]
  }
  return [$q getNet]
}

# Take the net of a scan port
proc scan_port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [add_net $name]
    $port connect $net
  }
  return $net
}

# Find the core spot nearest a port
proc port_spot {port} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$port getBBox]
  return [list [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]]
}

# Make a tie cell for a lockup reset
set tie_index 0
proc tie_high_net {near suffix} {
  global tie_index scan_tie_high
  set inst [add_cell $scan_tie_high scan_tie_$tie_index $near]
  set net [add_net scan_tie_${tie_index}_$suffix]
  [$inst findITerm L_HI] connect $net
  incr tie_index
  return $net
}

# Link the flops of a chain
# The levels name the nets of the lockup latches and their ties differently, so each level passes its own
# suffixes.
set lockups 0
proc link_chain {members tie_suffix lockup_suffix} {
  global lockups scan_lockup_latch
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    set flop [lindex $members $index]
    set data [chain_output $previous]

    # Insert a lockup latch between trees
    # The latch is open while the launching clock is low, so the next tree gets half a period of hold margin.
    if {[clock_root $previous] ne [clock_root $flop]} {
      set latch [add_cell $scan_lockup_latch scan_lockup_$lockups [center $flop]]
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [tie_high_net [center $flop] $tie_suffix]
      set data [add_net scan_lockup_${lockups}_$lockup_suffix]
      [$latch findITerm Q] connect $data
      incr lockups
    }
    [$flop findITerm SCD] connect $data
  }
}

# Sort the trees by size
# The largest tree comes first, and trees of equal size keep the order in which they were found.
proc trees_by_size {trees} {
  set sizes {}
  dict for {root members} $trees {
    lappend sizes [list [llength $members] $root]
  }
  return [lmap size [lsort -integer -decreasing -index 0 $sizes] {dict get $trees [lindex $size 1]}]
}

# Stitch, buffer and check the chains
# Chain c runs from scan_in to scan_out at bit scan_first_chain + c.
proc stitch_chains {chains flops} {
  global scan_first_chain scan_synchronizer_inputs scan_out_gate scan_port_buffer scan_tie_suffix \
    scan_lockup_suffix scan_enable_buffer scan_fanout scan_flop scan_lockup_latch
  set block [ord::get_db_block]

  # Keep synchronizers off the chain ends
  set chains [lmap chain $chains {
    set spot [expr {[llength $chain] - 1}]
    while {$spot > 0 && [is_synchronizer_input [lindex $chain $spot] $scan_synchronizer_inputs]} {
      incr spot -1
    }
    concat [lreplace $chain $spot $spot] [list [lindex $chain $spot]]
  }]

  # Link each chain
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set bit [expr {$scan_first_chain + $chain}]
    set members [lindex $chains $chain]
    [[lindex $members 0] findITerm SCD] connect [scan_port_net scan_in\[$bit\]]
    link_chain $members $scan_tie_suffix $scan_lockup_suffix

    # Gate the scan output
    # The chain output reaches the port only in scan mode, so the port is constant in func. Where the level
    # names a port buffer, the gate drives the port through it, because the gate is logic and a switching
    # port needs a buffer of its own.
    set port [$block findBTerm scan_out\[$bit\]]
    set port_net [$port getNet]
    set old_driver [driver_of $port_net]
    if {$old_driver ne "NULL"} {
      set old_inst [$old_driver getInst]
      $old_driver disconnect
      remove_if_dead $old_inst
    }
    set near [port_spot $port]
    set gate [add_cell $scan_out_gate scan_out_gate_$bit $near]
    [$gate findITerm A] connect [[$block findBTerm scan_mode] getNet]
    [$gate findITerm B] connect [chain_output [lindex $members end]]
    if {$scan_port_buffer eq ""} {
      [$gate findITerm X] connect $port_net
    } else {
      set gated [add_net scan_out_gate_${bit}_out]
      [$gate findITerm X] connect $gated
      set buffer [add_cell $scan_port_buffer scan_out_buffer_$bit $near]
      [$buffer findITerm A] connect $gated
      [$buffer findITerm X] connect $port_net
    }
    flow::say "chain $bit: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
  flow::say "$::lockups lockup latches"

  # Buffer the test inputs
  # The scan enables join scan_en only now, so that placement has not buffered that net on its own.
  set enable [[$block findBTerm scan_en] getNet]
  foreach flop $flops {
    [$flop findITerm SCE] connect $enable
  }
  set depth [buffer_tree scan_en $scan_enable_buffer $scan_fanout]
  flow::say "scan_en tree of $depth levels"
  buffer_tree scan_mode $scan_enable_buffer $scan_fanout
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    buffer_tree scan_in\[[expr {$scan_first_chain + $chain}]\] $scan_enable_buffer $scan_fanout
  }

  # Check the chains
  # Each chain is walked from its scan input through buffers, latches and its output gate. It must pass
  # every flop once, and no net on the way may lead on to two chain cells.
  set seen [dict create]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set bit [expr {$scan_first_chain + $chain}]
    set net [[$block findBTerm scan_in\[$bit\]] getNet]
    set count 0
    while {![llength [$net getBTerms]] || $count == 0} {
      set next {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq $scan_flop && $pin eq "SCD"} {
          lappend next [[$inst findITerm Q] getNet]
          dict incr seen $name
          incr count
        } elseif {$master eq $scan_lockup_latch && $pin eq "D" && [string match scan_lockup_* $name]} {
          lappend next [[$inst findITerm Q] getNet]
        } elseif {$master eq $scan_enable_buffer && $pin eq "A" && [string match scan_in* $name]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {$master eq $scan_out_gate && $pin eq "B" && [string match scan_out_gate_* $name]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {$master eq $scan_port_buffer && $pin eq "A" && [string match scan_out_buffer_* $name]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
      if {[llength $next] != 1 || $count > [llength $flops]} {
        error "chain $bit breaks or branches at net [$net getName] after $count flops"
      }
      set net [lindex $next 0]
    }
    if {[[lindex [$net getBTerms] 0] getName] ne "scan_out\[$bit\]"} {
      error "chain $bit ends at [[lindex [$net getBTerms] 0] getName]"
    }
    if {$count != [llength [lindex $chains $chain]]} {
      error "chain $bit passes $count flops, not [llength [lindex $chains $chain]]"
    }
  }
  if {[dict size $seen] != [llength $flops]} {
    error "the chains pass [dict size $seen] of [llength $flops] flops"
  }
  flow::say "[llength $flops] flops on [llength $chains] chains"
}
