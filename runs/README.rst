Runs
====

Every layout run that decided something is listed here, with a record of its
own. Figures are at the slow corner (1.08 V, 125 C) unless a column says
otherwise. WNS and TNS are for clk_dev, in ns. Hold is the worst hold slack in
ns where the run measured it. Overflow is global-route overflow in tracks, and
DRC the router's violation count. Area is the standard-cell area in um2,
SRAMs excluded.

====  =======  ======================  =====================  ======  =====  ======  ===========  =====  =======
Run   Commit   Level                   Stage reached          WNS     TNS    Hold    Overflow     DRC    Area
====  =======  ======================  =====================  ======  =====  ======  ===========  =====  =======
001   a432892  lsync_lane              detailed placement     +0.586  0.0    n/m     n/m          n/m    284,594
002   2f4a93f  lsync_top               detailed placement     +1.539  0.0    -0.70   n/m          n/m    n/m
003   6f707ec  lsync_lane              sign-off PASS          +0.332  0.0    +0.051  0            0      306,256
004   c7152ef  lsync_top               routed, sign-off FAIL  -0.270  -0.44  -0.175  40-66 edges  8,171  322,067
005   663fb8b  lsync_top               routed, partial        +0.432  0.0    -0.253  35 edges     1,817  n/m
006   1d811e4  lsync_lane              sign-off PASS          +0.489  0.0    +0.062  0            0      294,377
007   824aa5a  lsync_top               routed, sign-off FAIL  +0.089  0.0    n/m     8            0      331,743
008   0017463  lsync_top               routed, sign-off FAIL  +0.706  0.0    +0.063  21           0      n/m
009   12541ea  lsync_lane              sign-off PASS          +0.489  0.0    +0.062  0            0      294,377
009   12541ea  lsync_top               sign-off PASS          +0.697  0.0    +0.037  21           0      328,640
010   4ae38fa  lsync_lane              sign-off PASS          +0.489  0.0    +0.062  0            0      294,377
010   4ae38fa  lsync_top               sign-off PASS          +0.536  0.0    +0.061  26           0      329,448
011   23671c9  lsync_top               ECO, sign-off PASS     +0.413  0.0    +0.060  n/m          0      331,306
012   e05a846  lsync_lane              sign-off PASS          +0.489  0.0    +0.062  0            0      294,377
012   e05a846  lsync_top               ECO, sign-off PASS     +0.413  0.0    +0.060  n/m          0      331,306
013   f721c5c  lsync_lane_200          sign-off FAIL          +0.446  0.0    +0.051  0            0      294,856
013   7f12273  lsync_top_200           routed, partial        +0.302  0.0    +0.046  17           0      n/m
014   990d014  lsync_top_200           routed, trials         n/m     n/m    n/m     3-36 edges   0      n/m
015   fe235be  lsync_lane              sign-off PASS          +0.489  0.0    +0.062  0            0      294,377
015   fe235be  lsync_top               ECO, sign-off PASS     +0.413  0.0    +0.060  n/m          0      331,306
015   fe235be  lsync_lane_200          sign-off PASS          +0.501  0.0    +0.058  0            0      295,918
015   fe235be  lsync_top_200           sign-off PASS          +0.326  0.0    +0.054  8            0      334,566
016   228ab08  lsync_top_eco_port      ECO, trials            +0.413  0.0    +0.060  0            0      331,240
016   228ab08  lsync_top_200_eco_port  ECO, trials            +0.326  0.0    +0.054  0            0      334,620
017   e2e7cb8  lsync_lane              sign-off PASS          +0.489  0.0    +0.062  0            0      294,377
017   e2e7cb8  lsync_top_eco_port      ECO, sign-off PASS     +0.413  0.0    +0.060  0            0      331,237
017   e2e7cb8  lsync_lane_200          sign-off PASS          +0.501  0.0    +0.058  0            0      295,918
017   e2e7cb8  lsync_top_200_eco_port  ECO, sign-off PASS     +0.326  0.0    +0.054  0            0      334,621
018   713f4f2  lsync_lane_r2           routed, trials         +0.67   0.0    +0.05   0            0      n/m
018   713f4f2  lsync_top_r2            routed, trials         +0.41   0.0    +0.09   6            0      342,836
019   713f4f2  lsync_top_r2            routed, trials         n/m     n/m    n/m     4            n/m    n/m
020   713f4f2  lsync_top_r2            routed, trials         +0.57   0.0    +0.09   13           0      n/m
021   713f4f2  lsync_top_r2            global route, trials   n/m     n/m    n/m     6            n/m    n/m
022   713f4f2  lsync_top_r2            routed, trials         +0.04   0.0    +0.09   0            0      349,791
023   713f4f2  lsync_top_r2            routed, trials         +0.37   0.0    +0.09   4            0      350,711
024   713f4f2  lsync_top_r2            routed, trials         +0.67   0.0    +0.10   2            0      346,017
025   97509e2  lsync_lane_r2           routed                 +0.72   0.0    +0.08   0            0      299,641
025   97509e2  lsync_top_r2            routed                 +0.99   0.0    +0.09   2            0      353,394
026   94647a7  lsync_lane_r2           sign-off PASS          +0.632  0.0    +0.078  0            0      300,416
026   94647a7  lsync_top_r2            sign-off PASS          +0.815  0.0    +0.073  2            0      353,394
026   94647a7  lsync_lane_200          sign-off PASS          +0.501  0.0    +0.058  0            0      295,918
026   94647a7  lsync_top_200_eco_port  ECO, sign-off PASS     +0.326  0.0    +0.054  0            0      334,621
027   ebf0707  lsync_top_r2_trial      four groups PASS       +0.815  0.0    +0.073  n/m          0      353,394
028   c827f42  lsync_lane_r21          sign-off PASS          +0.729  0.0    +0.047  0            0      301,624
028   c827f42  lsync_top_r21           routed                 +1.33   0.0    +0.08   2            0      343,620
028   c827f42  lsync_lane_200_r14      sign-off PASS          +0.180  0.0    +0.046  0            0      294,513
028   c827f42  lsync_top_200_r14       routed                 +0.35   0.0    +0.07   3            0      331,175
029   0ec8f64  lsync_lane_r21          sign-off PASS          +0.698  0.0    +0.034  0            0      300,811
029   1d2f17b  lsync_top_r21           sign-off PASS          +0.624  0.0    +0.088  5            0      350,272
029   0ec8f64  lsync_lane_200_r14      sign-off PASS          +0.364  0.0    +0.042  0            0      294,301
029   0ec8f64  lsync_top_200_r14       sign-off PASS          +0.362  0.0    +0.007  5            0      329,867
====  =======  ======================  =====================  ======  =====  ======  ===========  =====  =======

n/m: not measured in that run. For the register port ECO (runs 016 and 017) the overflow is that of the
ECO's incremental global routes when they end; the starts keep their own (26 edges at 180 MHz, 8 at 200 MHz).
Runs 018 to 025 give the layout flow's own slacks, which read sign-off's parasitics only from run 026 on, and
the top's overflow of the route that detailed routing starts from. Their working commits carried settings not
yet committed, which the record of runs 018 to 025 gives.

Records
-------

- `001 <001_lane_trial_placement.rst>`_: the lane's first synthesis and placement, and the choice of TAPS
- `002 <002_top_trial_placement.rst>`_: the top's first synthesis and placement with the lanes as blocks
- `003 <003_lane_routed_signoff.rst>`_: the lane routed, streamed and signed off
- `004 <004_top_routed.rst>`_: the top's clock distribution, routing and whole sign-off
- `005 <005_top_input_logic_fenced.rst>`_: the top's input logic fenced and repairs after routing
- `006 <006_lane_outputs_spread.rst>`_: the lane's data outputs spread along its edge, signed off again
- `007 <007_top_floorplan_redesign.rst>`_: the top floorplan redesigned from the data flow, routed without
  violations (clock report: `007_clock_report.txt <007_clock_report.txt>`_)
- `008 <008_top_electrical.rst>`_: the top's electrical misses repaired at their cause, flat timing met
  (clock report: `008_clock_report.txt <008_clock_report.txt>`_)
- `009 <009_release_clean_checkout.rst>`_: both levels rebuilt and signed off from a clean checkout
  (clock report: `009_clock_report.txt <009_clock_report.txt>`_)
- `010 <010_release_1_0_1.rst>`_: release 1.0.1, lane views from sign-off's extraction, one Liberty
  revision for every timer, both levels signed off from a clean checkout (clock report:
  `010_clock_report.txt <010_clock_report.txt>`_)
- `011 <011_release_1_1_eco.rst>`_: release 1.1, the SYSREF counter ECO on the released top's routed database,
  signed off with its frozen figures within their targets (clock report of the ECO'd top:
  `011_clock_report.txt <011_clock_report.txt>`_)
- `012 <012_release_1_1_1.rst>`_: release 1.1.1, the three layouts of release 1.1 rebuilt byte for byte from
  scripts that hold each step once, the bench's new register port and lane port cases, signed off from a
  clean checkout
- `013 <013_grade_200_first_build.rst>`_: the 200 MHz grade's first build with the release's settings, timing
  met at 5.0 ns, the lane's power check failure and the top's overflowing gcell edges found
- `014 <014_grade_200_global_route.rst>`_: placement trials on the grade's top global route, which moved its
  overflowing edges but did not remove them, and were not taken
- `015 <015_release_1_2.rst>`_: release 1.2, both releases built and signed off side by side from a clean
  checkout, release 1.1's layouts byte-equal to run 011's, the grade's own checks, hand-off, netlist proofs and
  bring-ups passed (crossing-skew report of the grade: `015_200_clock_report.txt <015_200_clock_report.txt>`_)
- `016 <016_port_eco_trials.rst>`_: the register port ECO of release 1.3 on both grades in the working build,
  the settings that keep its incremental global routes within capacity, and the reset sweep strengthened until it
  catches the released port in every run
- `017 <017_release_1_3.rst>`_: release 1.3, the register port ECO on both grades signed off from a clean checkout
  at the tagged commit, the five earlier layouts byte-equal to run 015's, own checks, hand-off views, netlist
  checks and reset sweeps (crossing-skew reports: `017_clock_report.txt <017_clock_report.txt>`_ and
  `017_200_clock_report.txt <017_200_clock_report.txt>`_)
- `018 <018_respin_trials.rst>`_: runs 018 to 025, the 2.0 layouts with spares, the top's global route taken
  from 26 to 2 one-track edges, and the spares' count and places
- `026 <026_release_2_0.rst>`_: release 2.0 and release 1.3's 200 MHz grade built and signed off side by side
  from one clean clone, and run 017's layouts rebuilt byte-equal from a second one
- `027 <027_trial_metal_only.rst>`_: the trial metal-only change on the 2.0 top's spares
- `028 <028_releases_2_1_1_4.rst>`_: releases 2.1 and 1.4 laid out with the code error run correction
  and the delay cells in the top's repairs, both lanes signed off, the tops not yet
- `029 <029_releases_2_1_1_4.rst>`_: releases 2.1 and 1.4 built and signed off from one clean clone, the
  correction's patch completed from a surviving lane mutant, every own, spare, netlist and correction check
  passed (crossing-skew reports: `029_clock_report.txt <029_clock_report.txt>`_ and
  `029_200_clock_report.txt <029_200_clock_report.txt>`_)
- `030 <030_releases_2_2_1_5.rst>`_: releases 2.2 and 1.5, the boundary correction made in metal on release
  2.1's spares and with new cells on release 1.4's top, built and signed off in turn from one clean clone with
  every own, spare, netlist and correction check (crossing-skew reports: `030_clock_report.txt
  <030_clock_report.txt>`_ and `030_200_clock_report.txt <030_200_clock_report.txt>`_)
