029: releases 2.1 and 1.4 built and signed off
==============================================

Releases 2.1 (``RESPIN=r21``, 180 MHz) and 1.4 (``GRADE=200 RESPIN=r14``) were
built and signed off from one clean clone beside a copy of the lock, with
``make -j2 signoff SIGNOFF_FLAGS=--record``, started at 16:56 UTC at commit
0ec8f64. At 17:00, while the lanes were being laid out and before any netlist
check, the clone was fast-forwarded to 1c6ac83, whose two commits change only
the RTL list of the lane equivalence (below) and its messages. Release 1.4's
chain ended at 18:36 UTC with::

  signoff: release 1.4, both levels, every own check,  hand-off view and netlist check passed

Release 2.1's top stopped at scan stitching at 17:45 (below). Its settings were
changed at 74459d6, the clone was fast-forwarded to that commit, and ``make
RESPIN=r21 signoff-respin RESPIN_LANE_SIGNED=1 SIGNOFF_FLAGS=--record`` laid out
the top again and ran its sign-off and every check of the release from 18:45,
with the lane's sign-off of the first chain standing, since the lane did not
change. Its top failed sign-off's slack check on hold (below), and at 19:33
the same command ran again at 1d2f17b, which adds a last hold repair to the
top's routed-database ECO stage for release 2.1. Sign-off, the own checks,
the spare checks, the census, the netlist checks and the correction's checks
passed, and the chain ended at 20:24 UTC with::

  signoff: release 2.1, both levels, every own check, spare checkhand-off view and netlist check passed

(the missing space in that line came from the make include, corrected after the run).

Sign-off
--------

=============================  =====================================================
Level                          Verdict
=============================  =====================================================
``lsync_lane_r21``             ``SIGNOFF PASS lsync_lane_r21: 29 passed``
``lsync_top_r21``              ``SIGNOFF PASS lsync_top_r21: 30 passed``
``lsync_lane_200_r14``         ``SIGNOFF PASS lsync_lane_200_r14: 29 passed``
``lsync_top_200_r14``          ``SIGNOFF PASS lsync_top_200_r14: 30 passed``
=============================  =====================================================

Sign-off's figures::

  lsync_lane_r21      setup +0.698 ns, hold +0.034 ns, 18,211 placed cells, 57.3% routed, 36.23 mW, IR 0.102%
  lsync_top_r21       setup +0.624 ns, hold +0.088 ns, 19,568 placed cells, 178.49 mW with the lanes, IR 0.136%
  lsync_lane_200_r14  setup +0.364 ns, hold +0.042 ns, 17,818 placed cells, 56.7% routed, 39.42 mW, IR 0.108%
  lsync_top_200_r14   setup +0.362 ns, hold +0.007 ns, 18,195 placed cells, 192.04 mW with the lanes, IR 0.118%
  mutants             lanes 30 of 30 and 19 of 20 (survivor 93); tops 26 of 30 and 19 of 20 (survivors 5, 8, 24, 28, 109)

The rows of ``runs/signoff.csv`` for ``lsync_lane_r21``, ``lsync_lane_200_r14``
and ``lsync_top_200_r14`` that the first chain recorded were lost when the
clone's copy of the file was reset before the fast-forward. They were recorded
again from the same build with ``signoff run ... --only
bench,design,size,placement,routing,power,slack,exceptions --record`` into
folders of their own each of which passed its 8 groups. The top of release 2.1 recorded its own rows.

Own checks, census and netlist checks
-------------------------------------

Release 1.4's own checks passed, among them::

  flat_timing: mode=func corner=slow_1p08V_125C setup_wns_ns=0.364 setup_tns_ns=0.000
  flat_timing: mode=func corner=fast_1p32V_m40C hold_wns_ns=0.007 hold_tns_ns=0.000
  clock_report: corner=slow_1p08V_125C max_insertion_ns=2.941 sink=u_reg_bank/request_shared[1][23]$_DFF_PP0_/CLK
  clock_report: corner=slow_1p08V_125C lane_clock_spread_ns=0.047
  ir_sum: rail=VDD lane_pct=0.108 top_pct=0.117 sum_pct=0.225 limit_pct=3 ok
  lane_boundary: func slow_1p08V_125C largest difference -7.4 ps at u_lane0/out setup_slack (ok)
  scan_shift: PASS, every chain of both levels, and a bring-up after shifting at each

Release 2.1's::

  flat_timing: mode=func corner=slow_1p08V_125C setup_wns_ns=0.623 setup_tns_ns=0.000
  flat_timing: mode=func corner=fast_1p32V_m40C hold_wns_ns=0.035 hold_tns_ns=0.000
  clock_report: corner=slow_1p08V_125C max_insertion_ns=3.102
  clock_report: corner=slow_1p08V_125C lane_clock_spread_ns=0.048
  ir_sum: rail=VSS lane_pct=0.102 top_pct=0.136 sum_pct=0.238 limit_pct=3 ok
  lane_boundary: func slow_1p08V_125C largest difference -6.3 ps at u_lane1/out setup_slack (ok)
  scan_shift: PASS, every chain of both levels, and a bring-up after shifting at each

The spare checks passed on both levels of release 2.1, and each bad twin
failed as it must::

  spare spacing: buf    38 spares, largest 138.1 um at u_rx\/pair_control\[1\]$_DFF_P_ (182.40, 247.59), 0 over 150 um
  spare spacing: removed group spare_6 (10 cells): its loss leaves a logic cell 217.8 um from the nearest buf, against 150 um
  spare spacing: mux2   61 spares, largest 279.4 um at load_slew15505 (1008.72, 96.39), 0 over 300 um
  spare spacing: removed group spare_30 (10 cells): its loss leaves a logic cell 433.6 um from the nearest nand2, against 300 um

The census counts 18,195 placed cells at release 1.4's top (hold repair 1,040)
and 19,568 at release 2.1's, of which 610 are spares and their ties (18,958
without them, hold repair 1,397); release 2.1's lane holds 18,211, 380 of them
spares and ties.

The netlist checks passed in both chains: each routed lane and top is
equivalent to the RTL that it was synthesized from, one NAND turned into a NOR
is rejected at each level, and the 16 bring-ups at RTL and on both routed
netlists, with and without layout delays, keep 72 cycles (tables
``doc/bringup_results_r21.rst`` and ``doc/bringup_results_200_r14.rst``). The
correction's checks passed in both chains: the patched bench (the 12 sign-off
runs and ``errors_run``), the bench's bad twin on the released lane (28 kept
links at 5.555 ns and at 5.0 ns), the patched model (203 cases) and the
model's bad twin (18 of 18 cases of the new test keep the link).

Cause and fix
-------------

The first build of both releases, with the correction's first patch, ran from
a clean clone at 89a4f40 from 14:59 to 16:35 UTC. That clone did not stand
beside a copy of the lock, so its lanes and release 1.4's top were signed off
with the lock check not applicable (``SIGNOFF PASS lsync_lane_r21: 28 passed``,
``SIGNOFF PASS lsync_lane_200_r14: 28 passed``, ``SIGNOFF PASS
lsync_top_200_r14: 29 passed``); release 2.1's top, started after a copy was
placed, passed with it (30 passed). Two findings stopped it from being the
record:

- Lane mutant 30, the first patch's clearing condition with the test of CGS
  and of the hold-off stuck at 0, survived in both lanes. The mutant keeps the
  run of an errored octet that shares its cycle with the fourth clean /K/,
  which is the first octet of WAIT; the interface counts it. The patch now
  clears the run only when the next state is CGS, and ``errors_run`` gained
  two runs from the first WAIT octet, which fail 4 of 8 on the first patch
  (``sync_n`` high at the last errored octet) and pass on the second. A second
  clean clone at 23c224f, started at 16:22, was stopped at 16:55 for this.
- The netlist checks failed: the lane's equivalence read ``rtl/``, whose
  ``lane_rx`` lacks the correction. It now reads the RTL that the lane was
  synthesized from (20213b5).

With the corrected lane, release 2.1's top asked for 68 spare groups at
release 2.0's 270 um target, 10,611 um2 against the 9,937 um2 that the
specification allows, where the first build had asked for 63 and release 2.0
for 58. The spare check allows 300 um, and legalization had moved the spares
of the first build by under 1 um (largest distance 270.6 um), so release 2.1
takes a 285 um target: 61 groups, 9,518 um2, and the largest distance
279.4 um.

Sign-off of the first layout with those spares failed hold at the fast
corner by 9 ps on two endpoints, ``u_ct_write/bank_wdata[121]`` through three
slew buffers into ``A_DIN[57]`` of ``u_bank_b1`` and ``u_bank_a1``. The flow's
own timing showed why: the ECO stage's hold repair left 0.05 ns at the fast
corner, and its second round of design-rule repair, with no hold repair after
it, left 0.01 ns. The stage now repairs hold once more when the settings give
``eco_last_hold_margin`` (0.06 ns in release 2.1 alone), which left 0.10 ns in
the flow and +0.088 ns in sign-off.

Release 1.4's top reaches detailed routing with 5 gcell edges over capacity
(3 before repair): 2 at the top of the clock channel under lane 0 and 1 under
lane 1, and 2 vertical ones in the west strip beside the register port. The
detailed route has no violation.
Release 2.1's top reaches detailed routing with 5 one-track edges (8 before
repair), against release 2.0's 2.

Not run: ``make ci`` at the recording commits (it passed at 3b36cea, before
the changes of release 2.1's top settings and the records, from an empty home
folder in 24 minutes), and a rebuild of earlier releases' layouts to show them
unchanged by the new ECO setting, which they do not set.

.. image:: img/029_top_r21.png
   :width: 600

.. image:: img/029_top_200_r14.png
   :width: 600
