# Scan stitching by location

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

# Order each tree along a snake of rows
# Bands as high as the core is wide over the chain count keep each chain's stretch of the snake compact.
set band [expr {max(1, [[[ord::get_db_block] getCoreArea] dx] / $scan_chains)}]
set ordered {}
foreach members [trees_by_size $trees] {
  lappend ordered {*}[snake_order $members $band]
}

# Cut the order into chains and stitch them
stitch_chains [cut_order $ordered $scan_chains] $flops

# Move the scan input buffers to their pins
# The lane's timing view lumps the whole net behind an input pin into its capacitance, and a scan input's
# buffer stands at its chain head, up to a millimetre away. With the buffer at the pin, the top sees the same
# load stand-alone as flat.
if {$scan_input_buffer_at_pin} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [[ord::get_db_block] findBTerm scan_in\[[expr {$scan_first_chain + $chain}]\]]
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
      error "[$port getName] drives [llength $loads] pins, not its buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    $buffer setLocation {*}[port_spot $port]
    flow::say "[$buffer getName] moved to [$port getName]"
  }
}

# Protect the scan cells
# Repairs may not remove or resize them, or the scan inputs lose their buffers and the scan_en tree is
# rebuilt. Their nets stay free, so that hold repair can still pad the shift paths.
foreach inst $added_cells {
  $inst setDoNotTouch 1
}
flow::say "[llength $added_cells] scan cells kept from repair"

# Legalize the scan cells
legalize_and_connect

require_constrained
save_stage -netlist
