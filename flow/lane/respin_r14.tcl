# Lane settings, release 1.4

# Release 1.4 lays out the 200 MHz grade's lane again with the code error run correction. It takes release
# 2.0's pin spacing, which cleared the top's clock channel under the lanes (runs 019 and 020), and no spare
# cells.
source [file join [file dirname [info script]] grade_200.tcl]
source [file join [file dirname [info script]] respin_r2.tcl]
unset spare_cells
