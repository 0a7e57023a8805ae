# Scan stitching by location

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]

# Gather flops by clock tree
set flops [instances_of $scan_flop]
set trees [clock_trees $flops]

# Order each tree along a snake of rows
# Bands as high as the core is wide over the chain count keep each chain's stretch of the snake compact.
set band [expr {max(1, [$core dx] / $scan_chains)}]
set sizes {}
dict for {root members} $trees {
  lappend sizes [list [llength $members] $root]
}
set ordered {}
foreach size [lsort -integer -decreasing -index 0 $sizes] {
  lappend ordered {*}[snake_order [dict get $trees [lindex $size 1]] $band]
}

# Cut the order into chains
set length [expr {int(ceil(double([llength $ordered]) / $scan_chains))}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

# Keep synchronizers off the chain ends
set chains [lmap chain $chains {
  set spot [expr {[llength $chain] - 1}]
  while {$spot > 0 && [is_synchronizer_input [lindex $chain $spot] $scan_synchronizer_inputs]} {
    incr spot -1
  }
  concat [lreplace $chain $spot $spot] [list [lindex $chain $spot]]
}]

# Stitch the chains
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  [[lindex $members 0] findITerm SCD] connect [scan_port_net scan_in\[$chain\]]
  link_chain $members high q

  # Gate the scan output
  # The chain output reaches the port only in scan mode, so the port is constant in func.
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set old_driver [driver_of $port_net]
  if {$old_driver ne "NULL"} {
    set old_inst [$old_driver getInst]
    $old_driver disconnect
    remove_if_dead $old_inst
  }
  set box [$port getBBox]
  set gate [add_cell $scan_out_gate scan_out_gate_$chain [list [$box xMin] [$core yMin]]]
  [$gate findITerm A] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm B] connect [chain_output [lindex $members end]]

  # Buffer the port
  # The gate is logic, and a switching port needs a buffer of its own in front of it.
  set gated [add_net scan_out_gate_${chain}_out]
  [$gate findITerm X] connect $gated
  set buffer [add_cell $scan_port_buffer scan_out_buffer_$chain [list [$box xMin] [$core yMin]]]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net
  flow::say "chain $chain: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
flow::say "$lockups lockup latches"

# Buffer the test inputs
# The scan enables join scan_en only now, so that placement has not buffered that net on its own.
set enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  [$flop findITerm SCE] connect $enable
}
set depth [buffer_tree scan_en $scan_enable_buffer $scan_fanout]
flow::say "scan_en tree of $depth levels"
buffer_tree scan_mode $scan_enable_buffer $scan_fanout
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  buffer_tree scan_in\[$chain\] $scan_enable_buffer $scan_fanout
}

# Check the chains
# Each chain is walked from its scan input through buffers and latches. It must pass every flop once, and
# no net on the way may lead on to two chain cells.
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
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
      error "chain $chain breaks or branches at net [$net getName] after $count flops"
    }
    set net [lindex $next 0]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
    error "chain $chain ends at [[lindex [$net getBTerms] 0] getName]"
  }
  if {$count != [llength [lindex $chains $chain]]} {
    error "chain $chain passes $count flops, not [llength [lindex $chains $chain]]"
  }
}
if {[dict size $seen] != [llength $flops]} {
  error "the chains pass [dict size $seen] of [llength $flops] flops"
}
flow::say "[llength $flops] flops on $scan_chains chains"

# Protect the scan cells
# Repairs may not remove or resize them, or the scan inputs lose their buffers and the scan_en tree is
# rebuilt. Their nets stay free, so that hold repair can still pad the shift paths.
foreach inst $added_cells {
  $inst setDoNotTouch 1
}
flow::say "[llength $added_cells] scan cells kept from repair"

# Legalize the scan cells
detailed_placement
check_placement

# Connect their supplies
# Cells made in the database after the grid get no supply until the global connections run again.
global_connect
require_supplies

require_constrained
save_stage -netlist
