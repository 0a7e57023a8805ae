# Lane shift-mode hold

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common shift_hold.tcl]
