# Top settings, release 1.4

# Release 1.4 lays out the 200 MHz grade's top again with the register port and code error run corrections.
# Laid out with the grade's settings alone, its global route overflowed 24 gcell edges, 17 of them in one
# TopMetal1 column over the SRAM rows and 5 at the top of the clock channel under the lanes. It therefore
# takes release 2.0's TopMetal1 tracks and lane pipeline depths, which cleared both places there (runs 020 and
# 024), and no spare cells.
source [file join [file dirname [info script]] grade_200.tcl]
source [file join [file dirname [info script]] respin_r2.tcl]
unset spare_cells

# Cells not placed by repair
# The delay cells sg13g2_dlygate4sd* pad hold where one buffer gives 0.07 to 0.12 ns at the slow corner and
# the SRAM inputs need up to 1.38 ns, so only the latches are kept out, as in the lane.
set place_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
