# Trial change by spare cells

set here [file dirname [info script]]
source [file join $here .. .. flow eco spares.tcl]

# Time the start
set block [spare::start [file join $here settings.tcl]]

# Find the changed pins
set read_register [spare::register $trial_read_register]
set read_data [$read_register findITerm D]
set status_net [$block findNet $trial_inverted_net]
if {$status_net eq "NULL"} {
  error "the database has no net $trial_inverted_net"
}
set status_loads {}
foreach net [eco::buffer_class [eco::root $status_net]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [eco::is_buffer [$iterm getInst]]} {
      continue
    }
    set reached [spare::endpoints $iterm]
    if {$reached eq [list [spare::pin_name $read_data]]} {
      lappend status_loads $iterm
    } elseif {[spare::pin_name $read_data] in $reached} {
      flow::say "[spare::pin_name $iterm] is left as it is, because it reaches [llength $reached] endpoints"
    }
  }
}
if {![llength $status_loads]} {
  error "$trial_inverted_net reaches [spare::pin_name $read_data] through no pin of its own"
}
flow::say "$trial_inverted_net enters the cone of [spare::pin_name $read_data] at [join [lmap iterm $status_loads {spare::pin_name $iterm}] {, }]"

set flop [spare::register $trial_reset_register]
set flop_d [$flop findITerm D]
set flop_q [$flop findITerm Q]
set loads [spare::output_loads $flop Q]
set functional [dict get $loads function]
set chain [dict get $loads chain]
if {![llength $functional]} {
  error "[spare::pin_name $flop_q] drives no functional load"
}
flow::say "[spare::pin_name $flop_q] drives [llength $functional] functional loads and [llength $chain] chain inputs"

# Time the changed paths at the start
set read_points [lmap iterm $status_loads {spare::sta_pin $iterm}]
spare::add_path "status read, start" -through $read_points -to [spare::sta_pin $read_data]
spare::add_path "reset D, start" -to [spare::sta_pin $flop_d]
set q_points [lmap iterm $functional {spare::sta_pin $iterm}]
spare::add_path "reset Q, start" -from [get_cells [$flop getName]] -through $q_points
set cells_before [spare::cell_table]

set status_pins [lmap iterm $status_loads {spare::reference $iterm}]
set read_name [$read_register getName]
set flop_name [$flop getName]
set functional_pins [lmap iterm $functional {spare::reference $iterm}]
set chain_pins [lmap iterm $chain {spare::reference $iterm}]

# Make the change
proc trial_change {} {
  global trial_inverted_net trial_inverter status_pins flop_name functional_pins chain_pins
  set block [ord::get_db_block]

  # Invert the status read
  set loads [lmap reference $status_pins {spare::pin $reference}]
  set status_spare [spare::claim "status read inverter" $trial_inverter $loads]
  set inverse [spare::new_net status_inverse]
  spare::connect [$status_spare findITerm A] [eco::nearest_copy [$block findNet $trial_inverted_net] [center $status_spare]]
  [$status_spare findITerm Y] connect $inverse
  foreach iterm $loads {
    spare::move $iterm $inverse
  }

  # Store the register inverted
  set flop [$block findInst $flop_name]
  set flop_d [$flop findITerm D]
  set d_net [$flop_d getNet]
  set d_driver [driver_of $d_net]
  set d_spare [spare::claim "reset register D inverter" $trial_inverter \
    [concat [expr {$d_driver eq "NULL" ? {} : [list $d_driver]}] [list $flop_d]]]
  set stored [spare::new_net reset_d]
  [$d_spare findITerm A] connect $d_net
  [$d_spare findITerm Y] connect $stored
  spare::move $flop_d $stored

  set flop_q [$flop findITerm Q]
  set q_net [$flop_q getNet]
  set q_spare [spare::claim "reset register Q inverter" $trial_inverter \
    [concat [list $flop_q] [lmap reference $functional_pins {spare::pin $reference}]]]
  set held [spare::new_net reset_q]
  spare::move $flop_q $held
  foreach reference $chain_pins {
    spare::move [spare::pin $reference] $held
  }
  [$q_spare findITerm A] connect $held
  spare::connect [$q_spare findITerm Y] $q_net
  return [dict create status [$status_spare getName] d [$d_spare getName] q [$q_spare getName]]
}

# Route the changed nets until no other net moves
lassign [spare::settle trial_change] spares moved
set status_spare [$block findInst [dict get $spares status]]
set q_spare [$block findInst [dict get $spares q]]
set flop [$block findInst $flop_name]
set flop_d [$flop findITerm D]
set read_data [spare::pin [list $read_name D]]
spare::check $cells_before
spare::save

# Time the changed paths
spare::add_path "status read, final" -through [spare::sta_pin [$status_spare findITerm Y]] -to [spare::sta_pin $read_data]
spare::add_path "reset D, final" -to [spare::sta_pin $flop_d]
spare::add_path "reset Q, final" -from [get_cells [$flop getName]] -through [spare::sta_pin [$q_spare findITerm Y]]
spare::finish $moved
