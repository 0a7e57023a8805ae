# Top repair on the routed wires

source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Open both modes at both corners
# The routed clk_dev tree moves against clk_mgmt, so shift hold is repaired here on the extracted wires,
# with func setup and hold in view of the same repair.
# The func constraints go into a mode named first, because the first mode named replaces the default one
# and drops what it holds. The shift mode gets its scenes before its constraints, whose port budgets measure
# the clock tree of the mode that is current when they are read.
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
set_routing_layers -signal $route_layer_bottom-$route_layer_top
set scenes {slow fast shift_slow shift_fast}

proc extract {} {
  extract_parasitics -for_timing -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
}

proc report_scenes {label} {
  foreach scene $::scenes {
    flow::say "$label $scene: setup [worst_slack $scene max], hold [worst_slack $scene min]"
  }
}

extract
report_scenes "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_electrical_before.rpt]

# Hold the routed cells in place
# Only the cells that the repair adds or resizes may move when they are legalized.
set block [ord::get_db_block]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Reroute what changed
# Every net of a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
flow::say "[dict size $touched] nets of new or changed cells to route again"
global_route -end_incremental -allow_congestion
set route_options {}
if {[llength [info commands hook_route_options]]} {
  set route_options [hook_route_options $route_time_limit]
}
detailed_route -output_drc [report_path eco_drc.rpt] -verbose 1 {*}$route_options

proc route_violations {} {
  set channel [open [report_path eco_drc.rpt]]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
flow::say "router violations after the repair: [route_violations]"

# Repair antennas again
set antenna_nets [check_antennas -report_file [report_path eco_antenna.rpt]]
flow::say "$antenna_nets nets break antenna rules after the repair"
if {$antenna_nets > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc [report_path eco_drc.rpt] -verbose 1 {*}$route_options
  flow::say "router violations after the antenna repair: [route_violations]"
  flow::say "[check_antennas -report_file [report_path eco_antenna.rpt]] nets break antenna rules after the antenna repair"
}

# Fill the rows
filler_placement $fill_cells
global_connect
require_supplies
check_placement -verbose

extract
report_scenes "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_electrical.rpt]

save_stage
