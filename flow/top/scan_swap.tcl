# Top scan flop swap

source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]

# Swap every flop
# A new instance takes over the connections by pin name and then the old name, so the register names
# of synthesis survive for equivalence and sign-off. The scan pins stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flop_sources} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
flow::say "swapped $swapped flops to $scan_flop"

# Check registers
set others 0
foreach register [all_registers -edge_triggered -cells] {
  set master [get_property $register ref_name]
  if {[[$db findMaster $master] isBlock]} {
    continue
  }
  if {$master ne $scan_flop && $master ne $clock_gate_cell} {
    puts "flow: [get_full_name $register] is a $master, not a scan flop"
    incr others
  }
}
if {$others} {
  error "$others registers are left without scan"
}

save_stage
