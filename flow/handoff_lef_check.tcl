# Hand-off LEF read-back

source [file join [file dirname [info script]] common stage.tcl]

set top [flow::env FLOW_TOP]
set report [flow::env HANDOFF_PIN_REPORT]
set failures {}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Load the kit and the view
read_lef [flow::env TECH_LEF]
read_lef [flow::env CELL_LEF]
foreach lef [flow::env MACRO_LEFS] {
  read_lef $lef
}
read_lef [flow::env HANDOFF_LEF]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "[flow::env HANDOFF_LEF] has no macro $top"
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
flow::say "read $top from [flow::env HANDOFF_LEF]: [$master getType], $width x $height um"
if {[$master getType] ne "BLOCK"} {
  lappend failures "$top is of class [$master getType], not BLOCK"
}

# Compare the outline with the routed die
set def [open [flow::env HANDOFF_DEF] r]
set die {}
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    break
  }
}
close $def
if {![llength $die]} {
  error "no die area in [flow::env HANDOFF_DEF]"
}
lassign $die die_width die_height
if {abs($die_width - $width) > 0.001 || abs($die_height - $height) > 0.001} {
  lappend failures "outline $width x $height um differs from the routed die $die_width x $die_height um"
}

# Sort the pins by edge and layer
# A pin within a micron of the outline stands on that edge; supply straps across the block stand over it.
proc pin_side {box width height} {
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set gaps [list north [expr {$height - $y1}] south $y0 west $x0 east [expr {$width - $x1}]]
  set side over
  set nearest 1.0
  foreach {edge gap} $gaps {
    if {$gap <= $nearest} {
      set side $edge
      set nearest $gap
    }
  }
  if {$side in {north south}} {
    return [list $side [expr {($x0 + $x1) / 2}]]
  }
  return [list $side [expr {($y0 + $y1) / 2}]]
}

set groups {}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      lassign [pin_side $box $width $height] side place
      set layer [[$box getTechLayer] getName]
      regsub {\[\d+\]$} $name {} group
      dict lappend groups [list $group $side $layer] $place
    }
  }
  if {!$shapes} {
    lappend failures "pin $name has no shape"
  }
  if {$kind in {POWER GROUND}} {
    lappend supply_pins $name
  } else {
    lappend signal_pins $name
  }
}
if {![llength $supply_pins]} {
  lappend failures "$top has no supply pins"
}

# Collect the obstructions by layer
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
set blocked [lsort [dict keys $blocked]]
flow::say "obstructions on [join $blocked {, }]"
foreach layer [flow::env HANDOFF_BLOCKED_LAYERS] {
  if {$layer ni $blocked} {
    lappend failures "no obstruction on $layer, which the level routes on"
  }
}

# Link the wrapper
# Every port of the hand-off netlist must have its pin in the view.
read_verilog [flow::env HANDOFF_WRAPPER]
link_design handoff_wrapper
set ports {}
foreach port [[ord::get_db_block] getBTerms] {
  lappend ports [$port getName]
}
foreach port $ports {
  if {$port ni $signal_pins} {
    lappend failures "netlist port $port has no pin in the LEF"
  }
}
foreach pin $signal_pins {
  if {$pin ni $ports} {
    lappend failures "LEF pin $pin is no port of the netlist"
  }
}
flow::say "[llength $signal_pins] signal pins and [llength $supply_pins] supply pins against [llength $ports] netlist ports"

# Place the block
# The die leaves a margin of 20 um around the block, with the rows' core halfway out, and the block must
# land exactly where it is put.
set margin 20.0
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] [expr {$die_width - $margin / 2}] [expr {$die_height - $margin / 2}]] \
  -site CoreSite
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set inst [[ord::get_db_block] findInst u_block]
set placed [list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
if {abs([lindex $placed 0] - $margin) > 0.001 || abs([lindex $placed 1] - $margin) > 0.001} {
  lappend failures "the placer put u_block at $placed, not at $margin $margin"
}
if {![$inst isPlaced]} {
  lappend failures "u_block is not placed"
}
check_placement -verbose
flow::say "placed u_block at $placed in a die of $die_width x $die_height um"

# Write the pin table
set channel [open $report w]
puts $channel [format "%-16s %5s %-6s %-10s %10s %10s" pin count side layer from_um to_um]
foreach key [lsort [dict keys $groups]] {
  lassign $key group side layer
  set places [dict get $groups $key]
  puts $channel [format "%-16s %5d %-6s %-10s %10.1f %10.1f" $group [llength $places] $side $layer \
    [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}
close $channel
flow::say "wrote $report"

# Report the result
foreach failure $failures {
  flow::say "LEF check failed: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] faults in [flow::env HANDOFF_LEF]"
}
flow::say "LEF check passed"
