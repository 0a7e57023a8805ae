# Top settings, release 2.1

# Release 2.1 lays out release 2.0's top again with the code error run correction.
source [file join [file dirname [info script]] respin_r2.tcl]

# Cells not placed by repair
# The delay cells sg13g2_dlygate4sd* pad hold where one buffer gives 0.07 to 0.12 ns at the slow corner and
# the SRAM inputs need up to 1.38 ns, so only the latches are kept out, as in the lane.
set place_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
