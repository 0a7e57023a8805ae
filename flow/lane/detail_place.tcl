# Lane detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common detail_place.tcl]
