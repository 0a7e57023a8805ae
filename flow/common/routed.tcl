# Routed repair helpers

# Open both modes at both corners
# The func constraints go into a mode named first, because the first mode named replaces the default one
# and drops what it holds. The shift mode gets its scenes before its constraints, whose port budgets measure
# the clock tree of the mode that is current when they are read.
proc open_modes {} {
  load_corners
  read_db [flow::env FLOW_INPUT]
  set ::clock_tree_built 1
  set_mode func
  read_constraints [flow::env FLOW_SDC]
  set_mode shift
  define_scene shift_slow -mode shift -liberty [flow::env SLOW_LIBS]
  define_scene shift_fast -mode shift -liberty [flow::env FAST_LIBS]
  read_constraints [flow::env SHIFT_SDC]
  set_mode func
  load_parasitic_model
  set_dont_use $::place_dont_use
  set_routing_layers -signal $::route_layer_bottom-$::route_layer_top
  flow::say "opened [flow::env FLOW_INPUT] in both modes at both corners"
}

proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
}

# Report slack in both modes
proc report_scenes {label file} {
  set channel [open [report_path $file] w]
  foreach scene {slow fast shift_slow shift_fast} {
    set line [format "%-10s setup %s hold %s" $scene [worst_slack $scene max] [worst_slack $scene min]]
    puts $channel $line
    flow::say "$label $line"
  }
  close $channel
}

# Repair design rules
# Scan nets are constant under the modes' case analysis, so the timer leaves their slew unrepaired, while
# sign-off measures it. The func mode drops that case analysis while design rules are repaired.
proc repair_rules {} {
  set scan_ports [get_ports {scan_mode scan_en scan_in*}]
  set_mode func
  unset_case_analysis $scan_ports
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  set_case_analysis 0 $scan_ports
}

# Legalize around locked cells
# Only the cells left free move. The listed cells that are placed are locked for the legalization and
# freed again after it.
proc legalize_locked {insts} {
  set locked {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  flow::say "legalized with [llength $locked] cells locked"
}

# Route the changed nets in detail
# Antennas are repaired on the new wires, and the nets that they touch are routed once more.
proc route_changed_nets {} {
  set route_options {}
  if {[llength [info commands hook_route_options]]} {
    set route_options [hook_route_options $::route_time_limit]
  }
  detailed_route -output_drc [report_path eco_drc.rpt] -verbose 1 {*}$route_options
  flow::say "router violations: [route_violations [report_path eco_drc.rpt]]"
  set antenna_nets [check_antennas -report_file [report_path eco_antenna.rpt]]
  flow::say "$antenna_nets nets break antenna rules"
  if {$antenna_nets > 0} {
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    detailed_route -output_drc [report_path eco_drc.rpt] -verbose 1 {*}$route_options
    flow::say "router violations after the antenna repair: [route_violations [report_path eco_drc.rpt]]"
    flow::say "[check_antennas -report_file [report_path eco_antenna.rpt]] nets break antenna rules after the antenna repair"
  }
}
