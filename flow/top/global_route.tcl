# Top global route

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners [flow::env FLOW_SDC] 1
set_routing_layers -signal $route_layer_bottom-$route_layer_top

set block [ord::get_db_block]
set db [ord::get_db]

# Protect the lanes' pins
# The lane view states no antenna area, so the router cannot see what a top net does to a lane input or to
# a gate that a lane output drives. An antenna cell goes beside each lane input and each such gate.
set antenna [$db findMaster $antenna_cell]
set protected 0
proc add_antenna {net x y} {
  global block antenna protected
  set inst [odb::dbInst_create $block $antenna antenna_lane_$protected]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr protected
}
foreach lane [instances_of $lane_master] {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk_dev"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [expr {[[$lane getBBox] yMin] == [$box yMin] ? [$box yMin] - [flow::dbu 8.0] : [$box yMax] + [flow::dbu 4.0]}]
      add_antenna $net [$box xMin] $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set box [[$load getInst] getBBox]
          add_antenna $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
flow::say "$protected antenna cells beside lane pins and the gates that lanes drive"
global_connect
detailed_placement
check_placement -verbose
require_supplies

# Reserve routing capacity
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Clear the reports of an earlier run
# The router writes a congestion report only where it finds congestion.
file delete -force [report_path congestion.rpt] [report_path congestion_repaired.rpt]

# Route
# A few dozen gcell edges over set A stay short by a track or so, which is left to the detailed router.
# The log keeps the overflow report.
global_route -congestion_report_file [report_path congestion.rpt] -verbose -allow_congestion
estimate_parasitics -global_routing
foreach scene {slow fast} {
  flow::say "global route $scene: setup [worst_slack $scene max], hold [worst_slack $scene min] before repair"
}

# Repair on the global routes
# Both corners are loaded, so setup is repaired at slow and hold at fast in the same calls.
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement

# Route again
# A full route after the repairs left 35 gcell edges short, against 45 for an incremental one.
global_route -congestion_report_file [report_path congestion_repaired.rpt] -allow_congestion

# Repair antennas on the global routes
# Long top nets, the register port's inputs among them, break the ratio on Metal4. Diodes are put in with a
# margin, because the detailed router moves the wires afterwards.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
require_supplies
check_placement -verbose

estimate_parasitics -global_routing
foreach scene {slow fast} {
  foreach delay {max min} {
    flow::say "routed $scene [expr {$delay eq "max" ? "setup" : "hold"}]: [worst_slack $scene $delay]"
  }
}
report_design_area

save_stage
