# Lane settings, release 2.1

# Release 2.1 lays out release 2.0's lane again with the code error run correction.
source [file join [file dirname [info script]] respin_r2.tcl]
