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

# Measure the cells
# Flops of the listed masters are counted at the size of the scan flop that replaces them after the
# floorplan. Blocks are counted apart, by master.
proc cell_areas {scan_flop flop_sources} {
  set scan_master [[ord::get_db] findMaster $scan_flop]
  set scan_area [expr {[flow::microns [$scan_master getWidth]] * [flow::microns [$scan_master getHeight]]}]
  set cells 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      dict incr macros [$master getName]
      continue
    }
    if {[$master getName] in $flop_sources} {
      set area $scan_area
      incr flops
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  return [dict create cells $cells flops $flops cell_area $cell_area macro_area $macro_area macros $macros]
}

# Find the core site
proc core_site {name} {
  set site NULL
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $name] ne "NULL"} {
      set site [$lib findSite $name]
    }
  }
  if {$site eq "NULL"} {
    error "no library holds the site $name"
  }
  return $site
}

# Make routing tracks
# Every signal layer up to the top layer gets the cell grid in both directions: the site width across and the
# Metal1 pitch along the rows. The kit's own pitches miss the cell pins and slow the router, and the layers
# above keep them.
proc make_cell_grid_tracks {site top_layer} {
  set tech [[ord::get_db] getTech]
  set track_x [flow::microns [$site getWidth]]
  set track_y [flow::microns [[$tech findLayer Metal1] getPitch]]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getRoutingLevel] <= $top_level} {
      make_tracks [$layer getName] -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
    } else {
      make_tracks [$layer getName]
    }
  }
}

# Gather pins by edge
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Check that every port has an edge
proc require_pin_edges {placed} {
  set missing {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
      lappend missing [get_full_name $port]
    }
  }
  if {[llength $missing]} {
    error "ports without an edge: $missing"
  }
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

# Check macro placement
# The level's own faults, such as pins that face the wrong way, are added to those of every macro.
proc require_legal_macros {faults} {
  set macros [block_macros]
  incr faults [macro_faults $macros]
  if {$faults} {
    error "$faults macro placement faults"
  }
  flow::say "[llength $macros] macros placed legally"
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
