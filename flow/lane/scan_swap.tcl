# Lane scan flop swap

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]
