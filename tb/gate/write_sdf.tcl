# Layout delays of one level at one corner

set work $::env(SDF_WORK)
set corner $::env(SDF_CORNER)

# Note the cut resistances of the technology LEF
# The layout stages keep the reduced cut resistances of the placement estimate in the database, and the
# extraction must see the LEF's own.
read_lef $::env(SDF_TECH_LEF)
set cut_ohms [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set cut_ohms [$layer getName] [$layer getResistance]
  }
}

# Load the routed level at the corner
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_DB)
dict for {name ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
puts "sdf: opened $::env(SDF_DB) at $corner"

# Extract the wires
# The kit's rules hold one nominal model, so the corner scales every capacitance through the SPEF's unit.
extract_parasitics -ext_model_file $::env(SDF_RULES)
write_spef $work/nominal.spef
set input [open $work/nominal.spef r]
set output [open $work/$corner.spef w]
set scaled 0
while {[gets $input line] >= 0} {
  if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {$value * $::env(SDF_CAP_SCALE)}] $unit"
    set scaled 1
  }
  puts $output $line
}
close $input
close $output
if {!$scaled} {
  error "sdf: $work/nominal.spef has no *C_UNIT line"
}
read_spef $work/$corner.spef
puts "sdf: capacitance scaled by $::env(SDF_CAP_SCALE)"

# Write the delays
write_sdf -divider . -digits 4 {*}$::env(SDF_OPTIONS) $::env(SDF_OUT).full
puts "sdf: wrote $::env(SDF_OUT).full"

# Drop the hardened blocks
# A block's cell delays come from its timing view, while the simulation runs its own netlist with its own
# SDF, so its rows are left out to avoid counting its delays twice.
set input [open $::env(SDF_OUT).full r]
set output [open $::env(SDF_OUT) w]
set held {}
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*\(CELL\s*$} $line]} {
    set held $line
    continue
  }
  if {$held ne ""} {
    if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> type] && $type in $::env(SDF_DROP_CELLS)} {
      set depth 1
      while {$depth > 0 && [gets $input line] >= 0} {
        incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      }
      incr dropped
      set held {}
      continue
    }
    puts $output $held
    set held {}
  }
  puts $output $line
}
close $input
close $output
puts "sdf: wrote $::env(SDF_OUT) without $dropped cells of $::env(SDF_DROP_CELLS)"

# Write the mean clock arrival at the registers
set clocks [open $::env(SDF_OUT).clocks w]
foreach clock $::env(SDF_CLOCKS) {
  set arrival [mean_clock_arrival $clock]
  puts $clocks "$clock $arrival"
  puts "sdf: $clock mean arrival $arrival ns"
}
close $clocks
