# Trial change by spare cells

set here [file dirname [info script]]
source [file join $here .. .. flow common stage.tcl]
source [file join $here .. .. flow top settings.tcl]
source [file join $here .. .. flow top corners.tcl]
source [file join $here .. .. flow eco common.tcl]
source [file join $here settings.tcl]
foreach hooks {PNR_HOOKS TRIAL_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}

namespace eval trial {
  variable touched {}
  variable claims {}
  variable paths {}
  variable passed {}
  variable walker [odb::dbWireShapeItr]
  variable shape [odb::dbShape]
}

# Find a register by its RTL name
# Synthesis appends the kind of flop after a dollar sign, and the database keeps the escapes of the name.
# The tie cell of a flop's reset takes the flop's name with a number, so only clocked cells count.
proc trial::register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {($plain eq $name || [string first "$name\$" $plain] == 0) && [trial::is_sequential $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells carry register $name"
  }
  return [lindex $found 0]
}

proc trial::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trial::sta_pin {iterm} {
  set pin [get_pins -quiet [trial::pin_name $iterm]]
  if {![llength $pin]} {
    error "the timer finds no pin [trial::pin_name $iterm]"
  }
  return $pin
}

proc trial::is_sequential {inst} {
  foreach name {CLK GATE GATE_N} {
    if {[[$inst getMaster] findMTerm $name] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Trace a pin forward to its registers
# The endpoints are the register, macro and port pins that the pin reaches through logic. A cone larger
# than the bound is marked as such, so that it never counts as the read data register's own.
proc trial::endpoints {start} {
  set found {}
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [trial::is_sequential $inst]} {
      lappend found [trial::pin_name $iterm]
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[dict size $seen] > $::trial_cone_limit} {
      lappend found "beyond $::trial_cone_limit cells"
      break
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found "port [$bterm getName]"
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend queue $load
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Sort the loads of a flop output
# A chain input is a scan flop's SCD, a lockup latch's D or a scan output gate's B, also behind shift hold
# buffers. A buffer that feeds both kinds would need splitting, which spares alone cannot do here.
proc trial::is_chain_input {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {($master eq $::scan_flop && $pin eq "SCD") || ($master eq $::scan_lockup_latch && $pin eq "D") ||
                ($master eq $::scan_out_gate && $pin eq "B" && [string match scan_out_gate_* [$inst getName]])}]
}

proc trial::load_kind {iterm} {
  if {[trial::is_chain_input $iterm]} {
    return chain
  }
  set inst [$iterm getInst]
  if {![eco::is_buffer $inst]} {
    return function
  }
  set kinds [lsort -unique [lmap load [[output_net $inst] getITerms] {
    expr {[$load isInputSignal] ? [trial::load_kind $load] : [continue]}
  }]]
  if {[llength $kinds] != 1} {
    error "buffer [$inst getName] feeds both the scan chain and functional logic"
  }
  return [lindex $kinds 0]
}

# Claim a spare
# A spare is free while its input hangs on its group's low tie and its output drives nothing. The free
# spare of the kind with the least distance to all the pins that it joins is taken.
proc trial::is_free {inst} {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] - group] || [[$inst getMaster] getName] ne $::trial_inverter} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_low_net")} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A spare passed over in an earlier try is skipped while another free spare lies within the detour limit of
# the nearest, and the nearest is taken otherwise.
proc trial::claim {label pins} {
  set points [lmap iterm $pins {center $iterm}]
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[trial::is_free $inst]} {
      set place [center $inst]
      lappend ranked [list $inst [tcl::mathop::+ 0 {*}[lmap point $points {eco::distance $place $point}]]]
    }
  }
  if {![llength $ranked]} {
    error "no free $::trial_inverter spare is left for $label"
  }
  set ranked [lsort -integer -index 1 $ranked]
  set bound [expr {[lindex $ranked 0 1] + [flow::dbu $::trial_detour_limit]}]
  lassign [lindex $ranked 0] best best_cost
  foreach entry $ranked {
    lassign $entry inst cost
    if {$cost > $bound} {
      break
    }
    if {[$inst getName] ni $trial::passed} {
      lassign $entry best best_cost
      break
    }
  }
  set distances [lmap iterm $pins {format "%s %.1f" [trial::pin_name $iterm] [flow::microns [eco::distance [center $best] [center $iterm]]]}]
  lappend trial::claims [list $label [$best getName] [lmap value [center $best] {flow::microns $value}] $distances $best_cost]
  flow::say [format "%s takes %s at (%.1f, %.1f) um, %.1f um from its %d pins in all" $label [$best getName] \
    {*}[lmap value [center $best] {flow::microns $value}] [flow::microns $best_cost] [llength $pins]]

  # Take the input off the tie
  $best setDoNotTouch 0
  set input [$best findITerm A]
  trial::touch [$input getNet]
  $input disconnect
  return $best
}

proc trial::touch {net} {
  lappend trial::touched [$net getName]
}

proc trial::move {iterm net} {
  trial::touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  trial::touch $net
}

proc trial::new_net {suffix} {
  set name ${::trial_prefix}_$suffix
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Record a changed path
# Each path is timed through a pin of the start and again through the same point after the change.
proc trial::path_slacks {args} {
  set line {}
  foreach scene {slow fast} {
    foreach delay {max min} {
      set ends [find_timing_paths {*}$args -path_delay $delay -scene $scene]
      set slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
      append line [format "  %s %s %7s" $scene [expr {$delay eq "max" ? "setup" : "hold "}] $slack]
    }
  }
  return $line
}

# Time the start
open_modes
set block [ord::get_db_block]
extract_routed
report_scenes "start" trial_start_slack.rpt

# Find the changed pins
set read_register [trial::register $trial_read_register]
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
    set reached [trial::endpoints $iterm]
    if {$reached eq [list [trial::pin_name $read_data]]} {
      lappend status_loads $iterm
    } elseif {[trial::pin_name $read_data] in $reached} {
      flow::say "[trial::pin_name $iterm] is left as it is, because it reaches [llength $reached] endpoints"
    }
  }
}
if {![llength $status_loads]} {
  error "$trial_inverted_net reaches [trial::pin_name $read_data] through no pin of its own"
}
flow::say "$trial_inverted_net enters the cone of [trial::pin_name $read_data] at [join [lmap iterm $status_loads {trial::pin_name $iterm}] {, }]"

set flop [trial::register $trial_reset_register]
set flop_d [$flop findITerm D]
set flop_q [$flop findITerm Q]
set d_net [$flop_d getNet]
set q_net [$flop_q getNet]
set loads [dict create function {} chain {}]
foreach iterm [$q_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend loads [trial::load_kind $iterm] $iterm
  }
}
set functional [dict get $loads function]
set chain [dict get $loads chain]
if {![llength $functional]} {
  error "[trial::pin_name $flop_q] drives no functional load"
}
flow::say "[trial::pin_name $flop_q] drives [llength $functional] functional loads and [llength $chain] chain inputs"

# Time the changed paths at the start
set read_points [lmap iterm $status_loads {trial::sta_pin $iterm}]
lappend trial::paths [list "status read, start" [trial::path_slacks -through $read_points -to [trial::sta_pin $read_data]]]
lappend trial::paths [list "reset D, start" [trial::path_slacks -to [trial::sta_pin $flop_d]]]
set q_points [lmap iterm $functional {trial::sta_pin $iterm}]
lappend trial::paths [list "reset Q, start" [trial::path_slacks -from [get_cells [$flop getName]] -through $q_points]]

# Record the cells
proc cell_table {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [cell_table]

# Name the changed pins
# A route that moves another net is taken back in full, so every pin is found again by name in each try.
proc trial::reference {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc trial::pin {reference} {
  lassign $reference inst pin
  return [[[ord::get_db_block] findInst $inst] findITerm $pin]
}

set status_pins [lmap iterm $status_loads {trial::reference $iterm}]
set read_name [$read_register getName]
set flop_name [$flop getName]
set functional_pins [lmap iterm $functional {trial::reference $iterm}]
set chain_pins [lmap iterm $chain {trial::reference $iterm}]

# Make the change
# Each spare is claimed and wired, and every net whose pins change loses its wires. The claimed spares are
# returned by their role.
proc trial::change {} {
  global trial_inverted_net status_pins flop_name functional_pins chain_pins
  set block [ord::get_db_block]
  set trial::touched {}
  set trial::claims {}

  # Invert the status read
  set loads [lmap reference $status_pins {trial::pin $reference}]
  set status_spare [trial::claim "status read inverter" $loads]
  set inverse [trial::new_net status_inverse]
  [$status_spare findITerm A] connect [eco::nearest_copy [$block findNet $trial_inverted_net] [center $status_spare]]
  trial::touch [[$status_spare findITerm A] getNet]
  [$status_spare findITerm Y] connect $inverse
  foreach iterm $loads {
    trial::move $iterm $inverse
  }

  # Store the register inverted
  set flop [$block findInst $flop_name]
  set flop_d [$flop findITerm D]
  set d_net [$flop_d getNet]
  set d_driver [driver_of $d_net]
  set d_spare [trial::claim "reset register D inverter" [concat [expr {$d_driver eq "NULL" ? {} : [list $d_driver]}] [list $flop_d]]]
  set stored [trial::new_net reset_d]
  [$d_spare findITerm A] connect $d_net
  [$d_spare findITerm Y] connect $stored
  trial::move $flop_d $stored

  set flop_q [$flop findITerm Q]
  set q_net [$flop_q getNet]
  set q_spare [trial::claim "reset register Q inverter" [concat [list $flop_q] [lmap reference $functional_pins {trial::pin $reference}]]]
  set held [trial::new_net reset_q]
  trial::move $flop_q $held
  foreach reference $chain_pins {
    trial::move [trial::pin $reference] $held
  }
  [$q_spare findITerm A] connect $held
  [$q_spare findITerm Y] connect $q_net
  trial::touch $q_net

  # Keep the claimed spares from repair
  foreach inst [list $status_spare $d_spare $q_spare] {
    $inst setDoNotTouch 1
  }

  # Take the changed nets off the routing
  set trial::touched [lsort -unique $trial::touched]
  set unrouted 0
  foreach name $trial::touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  flow::say "[llength $trial::touched] changed nets, $unrouted of them lose their wires: [join $trial::touched {, }]"
  return [dict create status [$status_spare getName] d [$d_spare getName] q [$q_spare getName]]
}

# Route the changed nets
# Every other net is held dont_touch, and its wiring is compared before and after, because the router may
# still move a wire that passes over a claimed spare's pin. The flags are put back once it is done.
proc trial::wiring {net} {
  variable walker
  variable shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  $walker begin $wire
  while {[$walker next $shape]} {
    set box [$shape getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

# List the shapes that a net gained or lost
proc trial::changed_shapes {before after} {
  set counts [dict create]
  foreach box $before {
    dict incr counts $box
  }
  foreach box $after {
    dict incr counts $box -1
  }
  return [dict keys [dict filter $counts value {[1-9]*} {-[1-9]*}]]
}

proc trial::route {} {
  global antenna_cell trial_route_time_limit
  set block [ord::get_db_block]
  global_route -end_incremental -allow_congestion
  set antenna_nets [check_antennas -report_file [report_path trial_antenna_global.rpt]]
  flow::say "$antenna_nets nets break antenna rules on the global routes"
  if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -jumper_only
  }

  set held {}
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getName] ni $trial::touched && [$net getWire] ne "NULL"} {
      dict set before [$net getName] [trial::wiring $net]
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  flow::say "[dict size $before] unchanged nets held while the changed ones are routed"
  set route_options {}
  if {[llength [info commands hook_trial_route_options]]} {
    set route_options [hook_trial_route_options $trial_route_time_limit]
  }
  detailed_route -output_drc [report_path trial_drc.rpt] -verbose 1 {*}$route_options
  foreach net $held {
    $net setDoNotTouch 0
  }
  set moved [dict create]
  dict for {name entry} $before {
    set shapes [trial::changed_shapes $entry [trial::wiring [$block findNet $name]]]
    if {[llength $shapes]} {
      dict set moved $name $shapes
    }
  }
  return $moved
}

# Pass over the spare that moved a wire
# The claimed spare nearest to the changed shapes of the moved net is left out of the next try, if its
# outline, grown by the reach, meets one of them. A net moved elsewhere, beside a register pin say, names
# no spare.
proc trial::culprit {shapes spares} {
  set best {}
  set best_gap [flow::dbu $::trial_culprit_reach]
  foreach spare [dict values $spares] {
    set box [[[ord::get_db_block] findInst $spare] getBBox]
    foreach shape $shapes {
      lassign $shape left bottom right top
      set gap [expr {max(0, $left - [$box xMax], [$box xMin] - $right) + max(0, $bottom - [$box yMax], [$box yMin] - $top)}]
      if {$gap <= $best_gap} {
        set best $spare
        set best_gap $gap
      }
    }
  }
  return $best
}

# Try until no other net moves
# A try whose route moves another net beside a claimed spare is taken back, and the next one passes over
# that spare. Once a try moves no net, it is kept. Otherwise the tries end when the moved nets name no
# spare, when a try claims the same spares as an earlier one, or when the tries run out, and the try with
# the fewest moved nets, then the least spare distance, is made again and kept. Where the layout tool has
# no trials, the first try is kept.
proc trial::attempt {} {
  global_route -start_incremental
  set spares [trial::change]
  set moved [trial::route]
  set cost [tcl::mathop::+ 0 {*}[lmap claim $trial::claims {lindex $claim 4}]]
  flow::say [format "try with %d um of spare distance: %d unchanged nets moved aside by the router: %s" \
    [expr {round([flow::microns $cost])}] [dict size $moved] [join [dict keys $moved] {, }]]
  return [list $spares $moved $cost]
}

set trials [expr {[llength [info commands hook_trial_begin]] > 0}]
set tries {}
set claimed_sets {}
set kept 0
for {set attempt 1} {$attempt <= $trial_route_attempts} {incr attempt} {
  if {$trials} {
    hook_trial_begin
  }
  lassign [trial::attempt] spares moved cost
  lappend tries [list [dict size $moved] $cost $trial::passed]
  if {![dict size $moved] || !$trials} {
    if {$trials} {
      hook_trial_keep
    }
    set kept 1
    break
  }
  set culprits [lsort -unique [lsearch -all -inline -not -exact [lmap {name shapes} $moved {trial::culprit $shapes $spares}] {}]]
  hook_trial_undo
  set claimed [lsort [dict values $spares]]
  if {![llength $culprits] || $claimed in $claimed_sets} {
    break
  }
  lappend claimed_sets $claimed
  lappend trial::passed {*}$culprits
  flow::say "try $attempt taken back, the next passes over [join $culprits {, }]"
}
if {!$kept} {
  set trial::passed [lindex [lsort -integer -index 0 [lsort -integer -index 1 $tries]] 0 2]
  flow::say "no try keeps every other net, so the best of [llength $tries] is made again"
  lassign [trial::attempt] spares moved cost
}
set moved [dict keys $moved]
set block [ord::get_db_block]
set status_spare [$block findInst [dict get $spares status]]
set d_spare [$block findInst [dict get $spares d]]
set q_spare [$block findInst [dict get $spares q]]
set flop [$block findInst $flop_name]
set flop_d [$flop findITerm D]
set read_data [trial::pin [list $read_name D]]
set violations [route_violations [report_path trial_drc.rpt]]
set antenna_nets [check_antennas -report_file [report_path trial_antenna.rpt]]
flow::say "router violations: $violations, nets breaking antenna rules: $antenna_nets"

# Check that no cell changed
set cells_after [cell_table]
set changed [dict size [dict filter $cells_before script {name entry} {
  expr {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $entry}
}]]
set added [dict size [dict filter $cells_after script {name entry} {expr {![dict exists $cells_before $name]}}]]
if {$changed || $added} {
  error "the change moved, resized or removed $changed cells and added $added"
}
flow::say "[dict size $cells_after] cells, none added, removed, moved or resized"
if {$violations || $antenna_nets} {
  error "the route leaves $violations violations and $antenna_nets antenna nets"
}

# Write the views
# The DEF and the database are written before extraction, which drops the router's patches.
save_stage -netlist
set_mode func
write_sdc [file join [flow::env FLOW_DIR] final.sdc]

# Time the changed paths
extract_routed
lappend trial::paths [list "status read, final" [trial::path_slacks -through [trial::sta_pin [$status_spare findITerm Y]] -to [trial::sta_pin $read_data]]]
lappend trial::paths [list "reset D, final" [trial::path_slacks -to [trial::sta_pin $flop_d]]]
lappend trial::paths [list "reset Q, final" [trial::path_slacks -from [get_cells [$flop getName]] -through [trial::sta_pin [$q_spare findITerm Y]]]]
report_scenes "final" trial_final_slack.rpt
report_corner_slack [report_path final_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path final_electrical.rpt]

# Write the report
set channel [open [report_path trial_spares.rpt] w]
puts $channel "Claimed spares"
foreach claim $trial::claims {
  lassign $claim label name location distances
  puts $channel [format "  %-28s %-18s centre (%.2f, %.2f) um" $label $name {*}$location]
  foreach entry $distances {
    puts $channel [format "    %-60s %8.1f um" {*}$entry]
  }
}
puts $channel "\nChanged nets"
foreach name $trial::touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [flow::microns [$wire getLength]]}]
  puts $channel [format "  %-48s %3d pins %9.1f um" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $length]
}
puts $channel "\nSpares passed over, because the router moved another net's wire beside them"
foreach name $trial::passed {
  puts $channel "  $name"
}
puts $channel "\nUnchanged nets moved aside by the router in the kept route"
foreach name $moved {
  puts $channel "  $name"
}
puts $channel "\nChanged paths at [format %.3f [expr {[get_property [get_clocks clk_dev] period]}]] ns, slack in ns"
foreach entry $trial::paths {
  lassign $entry label line
  puts $channel "  [format %-20s $label]$line"
}
close $channel
set channel [open [report_path trial_spares.rpt]]
foreach line [split [string trimright [read $channel]] "\n"] {
  flow::say $line
}
close $channel
