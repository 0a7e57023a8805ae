026: release 2.0, built and signed off with release 1.3 at 200 MHz
===================================================================

Release 2.0 was built and signed off from one clean clone of commit 94647a7
(tag ``v2.0``), beside a copy of the lock and unchanged while it ran, with
``make -j2 signoff SIGNOFF_FLAGS=--record``. The run started at 21:29 UTC and
took 185 minutes on 15 cores. A first start at e8bb839 was
stopped after 26 minutes, when CI showed that sign-off refused two rows that
it had put in ``signoff/pending`` for the 2.0 top (section Listed misses),
and the commit that took them out was tagged in its place. ``make signoff`` now builds the
releases that ship, release 2.0 at 180 MHz (``signoff-2.0``) and release 1.3
in the 200 MHz grade (``signoff-1.3-200``), side by side. The machine also ran
CI, the rebuild below and the trial of run 027 during the first hour.

A second clean clone of the same commit ran ``make rebuild-1.3`` beside it,
from 21:30 to 21:59 UTC (1,719 s). All seven layouts of run 017 came out
byte-equal::

  build/lsync_lane/final.def: OK
  build/lsync_top/final.def: OK
  build/lsync_top_eco/final.def: OK
  build/grade_200/lsync_lane/final.def: OK
  build/grade_200/lsync_top/final.def: OK
  build/lsync_top_eco_port/final.def: OK
  build/grade_200/lsync_top_eco_port/final.def: OK
  rebuild: release 1.3 rebuilt byte for byte

The release's layouts are those of run 025 to the byte (lane final.def
SHA-256 70c186e0..., top a51ff411...).

Sign-off
--------

=============================  =====================================================  =======
Level                          Verdict                                                Minutes
=============================  =====================================================  =======
``lsync_lane_r2``              ``SIGNOFF PASS lsync_lane_r2: 29 passed``              58
``lsync_top_r2``               ``SIGNOFF PASS lsync_top_r2: 30 passed``               85
``lsync_lane_200``             ``SIGNOFF PASS lsync_lane_200: 29 passed``             32
``lsync_top_200_eco_port``     ``SIGNOFF PASS lsync_top_200_eco_port: 31 passed``     98
=============================  =====================================================  =======

Sign-off's figures of the 2.0 levels::

  lsync_lane_r2  setup +0.632 ns, hold +0.078 ns, 18,100 placed cells, 57.3% routed, 36.25 mW, IR 0.099%
  lsync_top_r2   setup +0.815 ns, hold +0.073 ns, 20,723 placed cells, 178.48 mW with the lanes, IR 0.208%
  mutants        lane 30 of 30 and 19 of 20, top 26 of 30 and 19 of 20 (survivors 5, 8, 24, 28, 109)

The 200 MHz grade's figures equal run 017's: lane +0.501 ns and +0.058 ns,
top +0.326 ns and +0.054 ns, 193.0 mW.

Own checks, spares and census
-----------------------------

The own checks of release 2.0 passed, among them::

  flat_timing: mode=func corner=slow_1p08V_125C setup_wns_ns=0.631 setup_tns_ns=0.000
  flat_timing: mode=func corner=fast_1p32V_m40C hold_wns_ns=0.073 hold_tns_ns=0.000
  clock_report: corner=slow_1p08V_125C max_insertion_ns=3.015 sink=u_lane0/u_regs/active[1][4]$_DFFE_PP0P_/CLK
  clock_report: corner=slow_1p08V_125C lane_clock_spread_ns=0.037
  ir_sum: rail=VSS lane_pct=0.097 top_pct=0.208 sum_pct=0.305 limit_pct=3 ok
  lane_boundary: shift slow_1p08V_125C largest difference -8.9 ps at u_lane0/out setup_slack (ok)
  scan_shift: PASS, every chain of both levels, and a bring-up after shifting at each

The lane boundaries, which missed by 19.8 ps at 180 MHz in releases 1.1 and
1.3, agree within 8.9 ps because each lane scan input is buffered at its pin.
The crossing-skew report is ``026_clock_report.txt`` (written by ``make
RESPIN=r2 check-clocks`` inside ``make signoff-2.0``; its first line names
``make check-clocks``, since the script did not yet print ``RESPIN``).

The spare checks passed on both levels, and each bad twin, with the group
whose loss leaves the largest gap removed, failed as it must::

  spare spacing: flop   38 spares, largest 138.5 um at clkbuf_leaf_257_clk_dev (292.56, 591.57), 0 over 150 um
  spare spacing: removed group spare_1 (10 cells): its loss leaves a logic cell 242.6 um from the nearest mux2, against 150 um
  spare spacing: flop   58 spares, largest 268.1 um at load_slew9076 (2543.28, 1676.43), 0 over 300 um
  spare spacing: removed group spare_21 (10 cells): its loss leaves a logic cell 535.1 um from the nearest flop, against 300 um

The census (``make RESPIN=r2 census``) counts 18,100 placed cells in the lane,
380 of them spares and their ties, and 20,723 at the top, 580 of them spares
and ties. The hand-off views of both levels read back and agree with
sign-off::

  handoff: lsync_lane views read back and agree with sign-off
  handoff: lsync_top views read back and agree with sign-off
  signoff: release 2.0, both levels, every own check, spare check, hand-off view and netlist check passed
  signoff: release 1.3 at 200 MHz, the ECO'd top, every own check, hand-off view and netlist check passed

The netlist checks ran beside sign-off: both routed netlists equal the
patched RTL, each bad twin is rejected, and the 16 bring-ups give 72 cycles
in all seven configurations (``doc/bringup_results_r2.rst``)::

  eqcheck job: PASS, build/r2/grade_checks/netlists/lsync_lane/final.v equals the RTL of lsync_lane
  eqcheck job: PASS, build/r2/grade_checks/netlists/lsync_top/final.v equals the RTL of lsync_top
  bringups: PASS, 16 bring-ups in 7 configurations, latency 72 cycles

Figures against release 1.3 at 180 MHz
---------------------------------------

===============================================  ==================  ==================
Figure                                           Release 1.3         Release 2.0
===============================================  ==================  ==================
top setup, slow corner                           +0.413 ns           +0.815 ns
top hold, fast corner                            +0.060 ns           +0.073 ns
lane setup and hold                              +0.489, +0.062 ns   +0.632, +0.078 ns
lane boundaries against flat                     19.8 ps (miss)      8.9 ps
top global route before detailed routing         26 edges            2 edges
top placed cells without spares                  19,286              20,143
top hold repair cells                            2,220               3,043
top slew and fanout repair cells                 2,716               3,157
top setup repair cells                           3,952               3,311
top clock distribution cells                     812                 940
spare cells and ties, top and each lane          none                580 and 380
power of the top with its lanes                  173.9 mW            178.5 mW
power of the spares                              none                1.7 mW
summed IR drop, VDD and VSS                      0.206%, 0.199%      0.246%, 0.305%
===============================================  ==================  ==================

The spares' power is the sum of sign-off's power of each spare instance,
0.45 mW at the top and 0.32 mW in each lane; the clock buffers that feed the
spare flops are counted with the clock tree.

Listed misses
-------------

- The top reaches detailed routing with 2 one-track edges over the global
  router's adjusted capacity (1 before repair), against none in the
  specification, both at the top of the clock channel under lane 1.
- The top holds 20,143 placed cells without spares, their ties and fill,
  against release 1.3's 19,286, most of the difference in hold, slew and
  clock buffers.
- The top with its lanes draws 178.5 mW, against release 1.3's 173.9 mW and
  the spares' 1.7 mW.

Run 018's record gives the trials behind the first two. Sign-off takes a
level's pending row only where it names one of that level's checks, and the
lock admits no other new row, so the three stand in the release notes and the
README, not in ``signoff/pending``.

.. image:: img/026_top_r2.png
   :width: 600

.. image:: img/026_lane_r2.png
   :width: 300

Not run: ``make -j2 signoff`` as a whole on an idle machine; the first hour
shared the cores with CI, the rebuild and the trial.
