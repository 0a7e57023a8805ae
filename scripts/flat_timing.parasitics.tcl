# Netlist and placement parasitics of one level

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat timing needs $name in the environment"
  }
  return [string trim $::env($name)]
}

# Read the views
foreach lef [setting CHECK_LEFS] {
  read_lef $lef
}
foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}

# Read the placed level
set placed [setting CHECK_DEF]
read_def $placed
puts "flat_timing: read $placed"

# Write the netlist that matches the estimate
set netlist [setting CHECK_NETLIST]
file mkdir [file dirname $netlist]
write_verilog $netlist.part
file rename -force $netlist.part $netlist
puts "flat_timing: wrote $netlist"

# Estimate the wires
source [file join [setting CHECK_PLATFORM] setRC.tcl]
set_routing_layers -signal [setting CHECK_LAYERS]
set spef [setting CHECK_SPEF]
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef.part
file rename -force $spef.part $spef
puts "flat_timing: wrote placement parasitics to $spef"
