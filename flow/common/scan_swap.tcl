# Scan flop swap

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] scan.tcl]

open_stage

swap_scan_flops $scan_flop $scan_flop_sources
require_scan_registers $scan_flop $clock_gate_cell

save_stage
