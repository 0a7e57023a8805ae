# Synthesis

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synthesis needs $name in the environment"
  }
  return [string trim $::env($name)]
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir $out_dir/reports

set_thread_count [setting SYNTH_THREADS]

# Read libraries
# Scan flops, latches and delay cells come in later at the layout, so synthesis maps to plain flops.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef [setting SYNTH_TECH_LEF]

# Read sources
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top {*}[setting SYNTH_RTL]

# Read constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Keep clock gates
# An instantiated gate whose enable is constant would otherwise be removed.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ [setting SYNTH_CLOCK_GATE]"]
puts "synthesis: keeping [llength $gates] clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize -stages $out_dir/stages

# Write results
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_checks -path_count 20 > $out_dir/reports/synth_paths.rpt
write_register_record $out_dir/reports/synth_registers.tsv
write_netlist $out_dir/synth.v
puts "synthesis: wrote $out_dir/synth.v"
