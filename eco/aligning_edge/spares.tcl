# Boundary correction by spare cells

set here [file dirname [info script]]
source [file join $here .. .. flow eco spares.tcl]

# Time the start
set block [spare::start [file join $here settings.tcl]]

# Find the changed pins
# The boundary strobe's functional loads move to a spare NOR of the strobe's inverse, from the flop's own
# Q_N, and the aligning edge, which is the D input of the align register.
set strobe [spare::register $edge_strobe_register]
set strobe_q [$strobe findITerm Q]
set strobe_qn [$strobe findITerm Q_N]
if {[$strobe_qn getNet] ne "NULL"} {
  error "[spare::pin_name $strobe_qn] already drives [[$strobe_qn getNet] getName]"
}
set loads [spare::output_loads $strobe Q]
set functional [dict get $loads function]
if {![llength $functional]} {
  error "[spare::pin_name $strobe_q] drives no functional load"
}
flow::say "[spare::pin_name $strobe_q] drives [llength $functional] functional loads and [llength [dict get $loads chain]] chain inputs"

set edge_register [spare::register $edge_align_register]
set edge_d [$edge_register findITerm D]
set edge_net [$edge_d getNet]
flow::say "the aligning edge is net [$edge_net getName] at [spare::pin_name $edge_d]"

# Time the changed paths at the start
set load_points [lmap iterm $functional {spare::sta_pin $iterm}]
spare::add_path "strobe, start" -from [get_cells [$strobe getName]] -through $load_points
spare::add_path "edge, start" -through [get_nets [$edge_net getName]] -to [spare::sta_pin $edge_d]
set cells_before [spare::cell_table]

set strobe_name [$strobe getName]
set edge_name [$edge_net getName]
set functional_pins [lmap iterm $functional {spare::reference $iterm}]

# Make the change
proc edge_change {} {
  global edge_gate strobe_name edge_name functional_pins
  set block [ord::get_db_block]
  set strobe [$block findInst $strobe_name]
  set loads [lmap reference $functional_pins {spare::pin $reference}]
  set edge_driver [driver_of [$block findNet $edge_name]]
  set gate [spare::claim "boundary gate" $edge_gate \
    [concat [list [$strobe findITerm Q_N]] [expr {$edge_driver eq "NULL" ? {} : [list $edge_driver]}] $loads]]

  # Gate the strobe with the aligning edge
  set inverse [spare::new_net strobe_inverse]
  [$strobe findITerm Q_N] connect $inverse
  [$gate findITerm A] connect $inverse
  spare::connect [$gate findITerm B] [eco::nearest_copy [$block findNet $edge_name] [center $gate]]
  set boundary [spare::new_net boundary]
  [$gate findITerm Y] connect $boundary
  foreach iterm $loads {
    spare::move $iterm $boundary
  }
  return [dict create gate [$gate getName]]
}

# Route the changed nets until no other net moves
lassign [spare::settle edge_change] spares moved
set gate [$block findInst [dict get $spares gate]]
set strobe [$block findInst $strobe_name]
spare::check $cells_before
spare::save

# Time the changed paths
spare::add_path "strobe, final" -from [get_cells [$strobe getName]] -through [spare::sta_pin [$gate findITerm A]]
spare::add_path "edge, final" -through [spare::sta_pin [$gate findITerm B]]
spare::finish $moved
