# Lane abstract

source [file join [file dirname [info script]] .. common stage.tcl]

set view [flow::env ABSTRACT_VIEW]
set out_dir [flow::env ABSTRACT_DIR]
set top [flow::env FLOW_TOP]

# Load the lane
read_lef [flow::env TECH_LEF]
read_lef [flow::env CELL_LEF]
foreach lef [flow::env MACRO_LEFS] {
  read_lef $lef
}
if {$view ne "lef"} {
  foreach lib [flow::env ABSTRACT_LIBS] {
    read_liberty $lib
  }
}
read_db [flow::env FLOW_INPUT]
set block [ord::get_db_block]
flow::say "opened [flow::env FLOW_INPUT] for the $view view"

if {$view eq "lef"} {

  # Find the supply pins
  # They are the lane's TopMetal1 straps, which the grid stage made pins of the design.
  set pins {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "[$port getName] on [[$box getTechLayer] getName]"
      }
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} {
    error "[flow::env FLOW_INPUT] has no supply pins, so its grid was never built"
  }
  flow::say "supply pins: [join $pins {, }]"

  # Write the physical view
  set file $out_dir/$top.lef
  write_abstract_lef -bloat_occupied_layers $file.part
  file rename -force $file.part $file
  flow::say "wrote $file"

} else {

  # Check that every cell has a timing view
  # A library missing from the corner's list would leave its cells, the SRAM among them, out of the arcs.
  set missing {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![llength [get_lib_cells -quiet */$master]]} {
      lappend missing $master
    }
  }
  if {[llength $missing]} {
    error "no timing view at $view for [join [lsort -unique $missing] {, }]"
  }

  # Find out whether the lane is routed
  # A routed lane has its clock tree, so its clocks are propagated and its wires are extracted.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set ::clock_tree_built $routed

  # Read the constraints without drivers and scan case analysis
  # Every arc of the view would otherwise include the SDC's buf_8 on the clock port, and that at the slow
  # corner whatever the view, while at the top the top's own cells drive the lane pins. The scan case
  # analysis is left out so that one view serves both modes and keeps the arcs of scan_in and scan_out.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  rename set_case_analysis {}
  proc set_case_analysis {args} {}
  read_constraints [flow::env FLOW_SDC]
  # Read sign-off's extraction of a routed lane
  # The router's own extraction read clock-to-output up to 87 ps short of sign-off's, so a routed lane is
  # written from sign-off's parasitics alone, and one without them is an error.
  set spef [expr {[info exists ::env(ABSTRACT_SPEF)] ? [string trim $::env(ABSTRACT_SPEF)] : ""}]
  if {$routed} {
    if {$spef eq "" || ![file exists $spef]} {
      error "the routed lane has no parasitics from sign-off's extraction at $view (ABSTRACT_SPEF '$spef')"
    }
    read_spef $spef
  } else {
    load_parasitic_model
    estimate_parasitics -placement
  }

  # Write the timing view
  set library ${top}_$view
  set file $out_dir/$library.lib
  write_timing_model -library_name $library -cell_name $top $file.part
  file rename -force $file.part $file
  flow::say "wrote $file from [expr {$routed ? "sign-off's parasitics in [file tail $spef]" : {placement}}] wires"
}
