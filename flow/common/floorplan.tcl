# Floorplan helpers

# Open the synthesized netlist
proc open_netlist {} {
  load_kit
  read_verilog [flow::env FLOW_NETLIST]
  link_design [flow::env FLOW_TOP]
  read_constraints [flow::env FLOW_SDC]
  require_constrained
  load_parasitic_model
  set_dont_use $::place_dont_use
}

# List the macros
proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Count macro placement faults
proc macro_faults {macros} {
  set core [[ord::get_db_block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "flow: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "flow: $name leaves the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "flow: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && \
          [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        puts "flow: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  return $faults
}

# Connect supplies
proc connect_supplies {power ground} {
  add_global_connection -net $power -pin_pattern {^VDD$} -power
  add_global_connection -net $power -pin_pattern {^VDD!$}
  add_global_connection -net $power -pin_pattern {^VDDARRAY!$}
  add_global_connection -net $ground -pin_pattern {^VSS$} -ground
  add_global_connection -net $ground -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power $power -ground $ground
}

# Measure the rail width
# A rail is as wide as the supply bar that runs along the whole width of a cell.
proc cell_rail_width {master_name} {
  set cell [[ord::get_db] findMaster $master_name]
  foreach mpin [[$cell findMTerm VSS] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getDX] == [$cell getWidth]} {
        set width [flow::microns [$shape getDY]]
      }
    }
  }
  return $width
}

# Check supplies
proc require_supply_grid {power ground} {
  require_supplies
  foreach net [list $power $ground] {
    check_power_grid -net $net
  }
  flow::say "the grid reaches every instance"
}
