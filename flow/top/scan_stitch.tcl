# Top scan stitching by location

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage

# Add the spare groups
# Only a respin's settings name them. They come after global placement, so that the floorplan and the
# placement of the logic are those of the netlist alone, and before stitching, so that the spare flops join
# the chains of their clock tree.
if {[info exists spare_cells]} {
  source [file join [file dirname [info script]] .. common spares.tcl]
  add_spare_groups [instances_of $scan_flop]
}

# Gather flops by clock tree
set flops [instances_of $scan_flop]
set trees [clock_trees $flops]

# Share the chains among the trees
# Every tree gets a chain of its own, so the clk_mgmt flops form their own chain, and each further chain
# goes to the tree with the longest chains. Only when there are more trees than chains do the smallest
# trees share the last chain, behind lockup latches.
set groups [lmap members [trees_by_size $trees] {list $members}]
while {[llength $groups] > $scan_chains} {
  set groups [lreplace $groups end-1 end [concat [lindex $groups end-1] [lindex $groups end]]]
}
proc group_size {group} {
  return [llength [concat {*}$group]]
}
set shares [lrepeat [llength $groups] 1]
for {set spare [expr {$scan_chains - [llength $groups]}]} {$spare > 0} {incr spare -1} {
  set longest 0
  for {set index 1} {$index < [llength $groups]} {incr index} {
    if {double([group_size [lindex $groups $index]]) / [lindex $shares $index] > \
        double([group_size [lindex $groups $longest]]) / [lindex $shares $longest]} {
      set longest $index
    }
  }
  lset shares $longest [expr {[lindex $shares $longest] + 1}]
}

# Order each tree along a snake of bands
# A band about as high as the clock channel walks each channel along its length.
set band [flow::dbu $scan_band_height]

# Cut each group into its chains and stitch them
set chains {}
foreach group $groups share $shares {
  set ordered {}
  foreach tree $group {
    lappend ordered {*}[snake_order $tree $band]
  }
  lappend chains {*}[cut_order $ordered $share]
}
stitch_chains $chains $flops

require_constrained
save_stage -netlist
