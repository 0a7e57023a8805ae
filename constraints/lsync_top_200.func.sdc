# Top level, functional mode, 200 MHz grade

set lsync_grade 200
source [file join [file dirname [info script]] lsync_top.func.sdc]
