# ECO route of the changed nets

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

read_db [flow::env FLOW_INPUT]
set_routing_layers -signal $route_layer_bottom-$route_layer_top
eco::read_start_cells [flow::env ECO_START_CELLS]
eco::clear_log

# Route what the insert stage unrouted
# Every net without wires is listed, so a net that lost its wires by mistake shows up here.
set block [ord::get_db_block]
set names [eco::read_touched insert]
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr bare
    if {[$net getName] ni $names} {
      flow::say "net [$net getName] has no wires and was not changed by the ECO"
    }
  }
}
flow::say "$bare nets without wires, [llength $names] changed by the ECO"
eco::route $names

save_stage
