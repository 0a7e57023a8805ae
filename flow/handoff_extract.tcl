# Hand-off parasitics

source [file join [file dirname [info script]] common stage.tcl]

set work_dir [flow::env HANDOFF_WORK]
set top [flow::env FLOW_TOP]

# Load the routed level
# The technology LEF gives every cut layer its own resistance, which the layout database no longer holds.
read_lef [flow::env TECH_LEF]
read_lef [flow::env CELL_LEF]
foreach lef [flow::env MACRO_LEFS] {
  read_lef $lef
}
read_def [flow::env HANDOFF_DEF]
flow::say "opened [flow::env HANDOFF_DEF]"

# Extract the wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
set nominal $work_dir/$top.nominal.spef
write_spef $nominal
flow::say "wrote $nominal"

# Write the corner parasitics
# The kit's rules hold one nominal model. The corners scale every capacitance through the unit line of the
# header, which leaves the rest of the file as extracted.
proc write_corner_spef {source target scale} {
  set input [open $source r]
  set output [open $target.part w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    close $input
    close $output
    error "$source has no *C_UNIT line"
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force $target.part $target
  flow::say "wrote $target with capacitance scaled by $scale"
}

foreach {corner scale} [flow::env HANDOFF_SPEF_SCALES] {
  write_corner_spef $nominal [flow::env HANDOFF_DIR]/$top.$corner.spef $scale
}
