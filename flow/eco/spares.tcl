# Metal-only changes by spare cells

set spare_flow [file join [file dirname [info script]] ..]
source [file join $spare_flow common stage.tcl]
source [file join $spare_flow top settings.tcl]
source [file join $spare_flow top corners.tcl]
source [file join $spare_flow eco common.tcl]

namespace eval spare {
  variable touched {}
  variable claims {}
  variable paths {}
  variable passed {}
  variable walker [odb::dbWireShapeItr]
  variable shape [odb::dbShape]
}

# Route tries
# A try whose route moves another net's wire within the reach of a claimed spare is taken back, up to this
# many tries. A spare passed over is replaced only by one within the detour limit of more distance to its
# pins in all, which reaches another spare of the same group but not another group.
set spare_route_time_limit 900
set spare_route_attempts 6
set spare_culprit_reach 2.0
set spare_detour_limit 100.0

# A forward cone that passes more cells than this is taken to reach beyond the register that it is traced to.
set spare_cone_limit 4000

# Open the routed start
# The change's own settings come first, then the layout tool's hooks. The start is timed with its wires.
proc spare::start {settings} {
  uplevel #0 [list source $settings]
  foreach hooks {PNR_HOOKS TRIAL_HOOKS} {
    if {[info exists ::env($hooks)]} {
      uplevel #0 [list source $::env($hooks)]
    }
  }
  open_modes
  extract_routed
  report_scenes "start" ${::spare_reports}_start_slack.rpt
  return [ord::get_db_block]
}

# Find a register by its RTL name
# Synthesis appends the kind of flop after a dollar sign, and the database keeps the escapes of the name.
# The tie cell of a flop's reset takes the flop's name with a number, so only clocked cells count.
proc spare::register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {($plain eq $name || [string first "$name\$" $plain] == 0) && [spare::is_sequential $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells carry register $name"
  }
  return [lindex $found 0]
}

proc spare::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc spare::sta_pin {iterm} {
  set pin [get_pins -quiet [spare::pin_name $iterm]]
  if {![llength $pin]} {
    error "the timer finds no pin [spare::pin_name $iterm]"
  }
  return $pin
}

proc spare::is_sequential {inst} {
  foreach name {CLK GATE GATE_N} {
    if {[[$inst getMaster] findMTerm $name] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Trace a pin forward to its registers
# The endpoints are the register, macro and port pins that the pin reaches through logic. A cone larger
# than the bound is marked as such, so that it never counts as one register's own.
proc spare::endpoints {start} {
  set found {}
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [spare::is_sequential $inst]} {
      lappend found [spare::pin_name $iterm]
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[dict size $seen] > $::spare_cone_limit} {
      lappend found "beyond $::spare_cone_limit cells"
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
proc spare::is_chain_input {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {($master eq $::scan_flop && $pin eq "SCD") || ($master eq $::scan_lockup_latch && $pin eq "D") ||
                ($master eq $::scan_out_gate && $pin eq "B" && [string match scan_out_gate_* [$inst getName]])}]
}

proc spare::load_kind {iterm} {
  if {[spare::is_chain_input $iterm]} {
    return chain
  }
  set inst [$iterm getInst]
  if {![eco::is_buffer $inst]} {
    return function
  }
  set kinds [lsort -unique [lmap load [[output_net $inst] getITerms] {
    expr {[$load isInputSignal] ? [spare::load_kind $load] : [continue]}
  }]]
  if {[llength $kinds] != 1} {
    error "buffer [$inst getName] feeds both the scan chain and functional logic"
  }
  return [lindex $kinds 0]
}

# Split a flop output's loads into functional ones and scan chain inputs
proc spare::output_loads {flop pin} {
  set loads [dict create function {} chain {}]
  foreach iterm [[[$flop findITerm $pin] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [spare::load_kind $iterm] $iterm
    }
  }
  return $loads
}

# Claim a spare
# A spare is free while its inputs hang on its group's low tie and its output drives nothing. The free
# spare of the master with the least distance to all the pins that it joins is taken.
proc spare::is_free {inst master} {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] - group] || [[$inst getMaster] getName] ne $master} {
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
# the nearest, and the nearest is taken otherwise. Its inputs come off the tie.
proc spare::claim {label master pins} {
  set points [lmap iterm $pins {center $iterm}]
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare::is_free $inst $master]} {
      set place [center $inst]
      lappend ranked [list $inst [tcl::mathop::+ 0 {*}[lmap point $points {eco::distance $place $point}]]]
    }
  }
  if {![llength $ranked]} {
    error "no free $master spare is left for $label"
  }
  set ranked [lsort -integer -index 1 $ranked]
  set bound [expr {[lindex $ranked 0 1] + [flow::dbu $::spare_detour_limit]}]
  lassign [lindex $ranked 0] best best_cost
  foreach entry $ranked {
    lassign $entry inst cost
    if {$cost > $bound} {
      break
    }
    if {[$inst getName] ni $spare::passed} {
      lassign $entry best best_cost
      break
    }
  }
  set distances [lmap iterm $pins {format "%s %.1f" [spare::pin_name $iterm] [flow::microns [eco::distance [center $best] [center $iterm]]]}]
  lappend spare::claims [list $label [$best getName] [lmap value [center $best] {flow::microns $value}] $distances $best_cost]
  flow::say [format "%s takes %s at (%.1f, %.1f) um, %.1f um from its %d pins in all" $label [$best getName] \
    {*}[lmap value [center $best] {flow::microns $value}] [flow::microns $best_cost] [llength $pins]]

  $best setDoNotTouch 0
  foreach input [$best getITerms] {
    if {[$input isInputSignal]} {
      spare::touch [$input getNet]
      $input disconnect
    }
  }
  return $best
}

proc spare::touch {net} {
  lappend spare::touched [$net getName]
}

proc spare::move {iterm net} {
  spare::touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  spare::touch $net
}

proc spare::connect {iterm net} {
  $iterm connect $net
  spare::touch $net
}

proc spare::new_net {suffix} {
  set name ${::spare_prefix}_$suffix
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  spare::touch $net
  return $net
}

# Name pins across tries
# A route that moves another net is taken back in full, so every pin is found again by name in each try.
proc spare::reference {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc spare::pin {reference} {
  lassign $reference inst pin
  return [[[ord::get_db_block] findInst $inst] findITerm $pin]
}

# Record a changed path
# Each path is timed through a pin of the start and again through the same point after the change.
proc spare::path_slacks {args} {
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

proc spare::add_path {label args} {
  lappend spare::paths [list $label [spare::path_slacks {*}$args]]
}

# Record the cells
proc spare::cell_table {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Make the change and take the changed nets off the routing
# The change procedure claims and wires the spares and returns them by role. The claimed spares are kept
# from repair, and every net whose pins change loses its wires.
proc spare::change {change} {
  set spare::touched {}
  set spare::claims {}
  set spares [$change]
  set block [ord::get_db_block]
  dict for {role name} $spares {
    [$block findInst $name] setDoNotTouch 1
  }
  set spare::touched [lsort -unique $spare::touched]
  set unrouted 0
  foreach name $spare::touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  flow::say "[llength $spare::touched] changed nets, $unrouted of them lose their wires: [join $spare::touched {, }]"
  return $spares
}

# Route the changed nets
# Every other net is held dont_touch, and its wiring is compared before and after, because the router may
# still move a wire that passes over a claimed spare's pin. The flags are put back once it is done.
proc spare::wiring {net} {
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
proc spare::changed_shapes {before after} {
  set counts [dict create]
  foreach box $before {
    dict incr counts $box
  }
  foreach box $after {
    dict incr counts $box -1
  }
  return [dict keys [dict filter $counts value {[1-9]*} {-[1-9]*}]]
}

proc spare::route {} {
  global antenna_cell spare_route_time_limit
  set block [ord::get_db_block]
  global_route -end_incremental -allow_congestion
  set antenna_nets [check_antennas -report_file [report_path ${::spare_reports}_antenna_global.rpt]]
  flow::say "$antenna_nets nets break antenna rules on the global routes"
  if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -jumper_only
  }

  set held {}
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getName] ni $spare::touched && [$net getWire] ne "NULL"} {
      dict set before [$net getName] [spare::wiring $net]
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  flow::say "[dict size $before] unchanged nets held while the changed ones are routed"
  set route_options {}
  if {[llength [info commands hook_trial_route_options]]} {
    set route_options [hook_trial_route_options $spare_route_time_limit]
  }
  detailed_route -output_drc [report_path ${::spare_reports}_drc.rpt] -verbose 1 {*}$route_options
  foreach net $held {
    $net setDoNotTouch 0
  }
  set moved [dict create]
  dict for {name entry} $before {
    set shapes [spare::changed_shapes $entry [spare::wiring [$block findNet $name]]]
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
proc spare::culprit {shapes spares} {
  set best {}
  set best_gap [flow::dbu $::spare_culprit_reach]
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

proc spare::attempt {change} {
  global_route -start_incremental
  set spares [spare::change $change]
  set moved [spare::route]
  set cost [tcl::mathop::+ 0 {*}[lmap claim $spare::claims {lindex $claim 4}]]
  flow::say [format "try with %d um of spare distance: %d unchanged nets moved aside by the router: %s" \
    [expr {round([flow::microns $cost])}] [dict size $moved] [join [dict keys $moved] {, }]]
  return [list $spares $moved $cost]
}

# Try until no other net moves
# A try whose route moves another net beside a claimed spare is taken back, and the next one passes over
# that spare. Once a try moves no net, it is kept. Otherwise the tries end when the moved nets name no
# spare, when a try claims the same spares as an earlier one, or when the tries run out, and the try with
# the fewest moved nets, then the least spare distance, is made again and kept. Where the layout tool has
# no trials, the first try is kept. The claimed spares by role and the moved nets are returned.
proc spare::settle {change} {
  global spare_route_attempts
  set trials [expr {[llength [info commands hook_trial_begin]] > 0}]
  set tries {}
  set claimed_sets {}
  set kept 0
  for {set attempt 1} {$attempt <= $spare_route_attempts} {incr attempt} {
    if {$trials} {
      hook_trial_begin
    }
    lassign [spare::attempt $change] spares moved cost
    lappend tries [list [dict size $moved] $cost $spare::passed]
    if {![dict size $moved] || !$trials} {
      if {$trials} {
        hook_trial_keep
      }
      set kept 1
      break
    }
    set culprits [lsort -unique [lsearch -all -inline -not -exact [lmap {name shapes} $moved {spare::culprit $shapes $spares}] {}]]
    hook_trial_undo
    set claimed [lsort [dict values $spares]]
    if {![llength $culprits] || $claimed in $claimed_sets} {
      break
    }
    lappend claimed_sets $claimed
    lappend spare::passed {*}$culprits
    flow::say "try $attempt taken back, the next passes over [join $culprits {, }]"
  }
  if {!$kept} {
    set spare::passed [lindex [lsort -integer -index 0 [lsort -integer -index 1 $tries]] 0 2]
    flow::say "no try keeps every other net, so the best of [llength $tries] is made again"
    lassign [spare::attempt $change] spares moved cost
  }
  return [list $spares [dict keys $moved]]
}

# Check that no cell changed and the route is clean
proc spare::check {cells_before} {
  set violations [route_violations [report_path ${::spare_reports}_drc.rpt]]
  set antenna_nets [check_antennas -report_file [report_path ${::spare_reports}_antenna.rpt]]
  flow::say "router violations: $violations, nets breaking antenna rules: $antenna_nets"
  set cells_after [spare::cell_table]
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
}

# Write the views
# The DEF and the database are written before extraction, which drops the router's patches.
proc spare::save {} {
  save_stage -netlist
  set_mode func
  write_sdc [file join [flow::env FLOW_DIR] final.sdc]
  extract_routed
}

# Time the result and write the reports
proc spare::finish {moved} {
  report_scenes "final" ${::spare_reports}_final_slack.rpt
  report_corner_slack [report_path final_slack.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path final_electrical.rpt]
  spare::report $moved
}

# Write the report
proc spare::report {moved} {
  set block [ord::get_db_block]
  set file [report_path ${::spare_reports}_spares.rpt]
  set channel [open $file w]
  puts $channel "Claimed spares"
  foreach claim $spare::claims {
    lassign $claim label name location distances
    puts $channel [format "  %-28s %-18s centre (%.2f, %.2f) um" $label $name {*}$location]
    foreach entry $distances {
      puts $channel [format "    %-60s %8.1f um" {*}$entry]
    }
  }
  puts $channel "\nChanged nets"
  foreach name $spare::touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [flow::microns [$wire getLength]]}]
    puts $channel [format "  %-48s %3d pins %9.1f um" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $length]
  }
  puts $channel "\nSpares passed over, because the router moved another net's wire beside them"
  foreach name $spare::passed {
    puts $channel "  $name"
  }
  puts $channel "\nUnchanged nets moved aside by the router in the kept route"
  foreach name $moved {
    puts $channel "  $name"
  }
  puts $channel "\nChanged paths at [format %.3f [expr {[get_property [get_clocks clk_dev] period]}]] ns, slack in ns"
  foreach entry $spare::paths {
    lassign $entry label line
    puts $channel "  [format %-20s $label]$line"
  }
  close $channel
  set channel [open $file]
  foreach line [split [string trimright [read $channel]] "\n"] {
    flow::say $line
  }
  close $channel
}
