# Top settings, release 2.1

# Release 2.1 lays out release 2.0's top again with the code error run correction.
source [file join [file dirname [info script]] respin_r2.tcl]

# Spare spacing
# With the corrected lane, release 2.0's 270 um target asked for 68 groups, 10,611 um2 against the 9,937 um2
# allowed, where release 2.0's top had 58. Legalization moved the spares of the last 2.1 build by under 1 um
# (largest logic-to-spare distance 270.6 um against its 270 um target), so a target of 285 um keeps every logic
# cell within the checked 300 um and takes about 61 groups.
set spare_spacing_target 285.0

# Cells not placed by repair
# The delay cells sg13g2_dlygate4sd* pad hold where one buffer gives 0.07 to 0.12 ns at the slow corner and
# the SRAM inputs need up to 1.38 ns, so only the latches are kept out, as in the lane.
set place_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# A last hold repair after the second round of design-rule repair on the routed wires (flow/top/eco.tcl), with
# the margin of the first
set eco_last_hold_margin 0.06
