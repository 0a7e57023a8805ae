030: releases 2.2 and 1.5 built and signed off
==============================================

Releases 2.2 (``RESPIN=r21``, 180 MHz) and 1.5 (``GRADE=200 RESPIN=r14``) were
built and signed off from one clean clone beside a copy of the lock, with
``make signoff SIGNOFF_FLAGS=--record`` at commit bfe8845, started at 23:40
UTC. The two releases ran in turn, so that one whole sign-off ran at a time.
Release 2.2's chain ended at 01:12 UTC with::

  signoff: release 2.2, the corrected top, every own check, spare check, hand-off view and netlist check passed

and release 1.5's at 02:43 UTC with::

  signoff: release 1.5, the corrected top, every own check, hand-off view and netlist check passed

Each chain signed off its lane, laid out release 2.1's or 1.4's top, made the
boundary correction on it and signed off, checked and handed over the
corrected top.

Sign-off
--------

=============================  =====================================================
Level                          Verdict
=============================  =====================================================
``lsync_lane_r21``             ``SIGNOFF PASS lsync_lane_r21: 29 passed``
``lsync_top_r22``              ``SIGNOFF PASS lsync_top_r22: 31 passed``
``lsync_lane_200_r14``         ``SIGNOFF PASS lsync_lane_200_r14: 29 passed``
``lsync_top_200_r15``          ``SIGNOFF PASS lsync_top_200_r15: 31 passed``
=============================  =====================================================

Sign-off's figures::

  lsync_lane_r21      setup +0.698 ns, hold +0.034 ns, 18,211 placed cells, 36.23 mW, IR 0.102%
  lsync_top_r22       setup +0.624 ns, hold +0.088 ns, 19,568 placed cells, 178.49 mW with the lanes, IR 0.136%
  lsync_lane_200_r14  setup +0.364 ns, hold +0.042 ns, 17,818 placed cells, 39.42 mW, IR 0.108%
  lsync_top_200_r15   setup +0.363 ns, hold +0.007 ns, 18,196 placed cells, 192.04 mW with the lanes, IR 0.118%
  frozen              lsync_top_r22: base layers, pins and outline 0 changes; 0 cells added, removed,
                      resized or moved, 5 nets rerouted; lsync_top_200_r15: ports, placement,
                      pins, pin order, outline and clock tree 0 changes; 3 cells added, 2 removed,
                      0 resized or moved, 15 nets rerouted
  mutants             tops 26 of 30 and 19 of 20 (survivors 5, 8, 24, 28, 109)

Both lanes and both starting tops are byte-equal to run 029's (DEF and
routed netlist), so the lanes' sign-off figures are run 029's, and releases
2.2 and 1.5 differ from releases 2.1 and 1.4 by the change alone.

The changes
-----------

The change of release 2.2 (``make RESPIN=r21 eco-edge-count``) took 6 s::

  flow: u_sysref\/mf_last$_DFF_PP0_/Q drives 1 functional loads and 1 chain inputs
  flow: the aligning edge is net _05339_ at u_sysref\/align$_DFF_PP0_/D
  flow: boundary gate takes spare_48_nor2 at (41.3, 281.6) um, 411.6 um from its 3 pins in all
  flow: try with 412 um of spare distance: 0 unchanged nets moved aside by the router:
  flow: router violations: 0, nets breaking antenna rules: 0
  flow: 128262 cells, none added, removed, moved or resized

=====================  ==============  ==============  ==============  ==============
Changed path (ns)      slow setup      slow hold       fast setup      fast hold
=====================  ==============  ==============  ==============  ==============
strobe, start          4.085           0.865           4.867           0.325
strobe, final          3.932           0.963           4.806           0.365
edge, start            3.655           1.184           4.683           0.456
edge, final            3.116           1.600           4.471           0.632
=====================  ==============  ==============  ==============  ==============

The start rows time the strobe into its load and the aligning edge into the
align register, the final rows the same nets through the claimed NOR2. The
new wires are 106 um (the NOR2's output) and 226 um (``mf_last``'s Q_N to the
NOR2), and the aligning edge's net grew to 242 um.

.. image:: img/030_r22_region.png
   :width: 300

The change of release 1.5 (``make GRADE=200 RESPIN=r14 eco-edge-count``)::

  eco: 10567 endpoints compared: 679 by every combination, 120 by solver, 9768 by structure
  eco: 0 new registers, 1 registers or macros with changed inputs, 120 solver runs
  eco: 2 start cells drive nothing once the changed inputs take the new cones, 2 start nets go with them and 7 change pins
  eco: 0 registers and 3 gates to copy, 0 tie cells, 6 released nets reused, 1 pins to reconnect

It added ``eco_edge_1`` (``sg13g2_inv_1``), ``eco_edge_2``
(``sg13g2_nand4_1``) and ``eco_edge_3`` (``sg13g2_a21oi_1``) and removed
``_09685_`` and ``_09690_``, the old cone of ``u_sync_out.sync_n``. The new
cells were legalized at most 24.6 um from their targets with every start cell
locked, the incremental route left no violation, and the repair stage found
nothing to repair: the stage's slack stayed +0.46 ns of setup and +0.03 ns of
fast hold, as at the start.

.. image:: img/030_200_r15_region.png
   :width: 400

Own checks, census, spares and netlist checks
---------------------------------------------

Release 2.2's own checks passed, among them::

  flat_timing: mode=func corner=slow_1p08V_125C setup_wns_ns=0.623 setup_tns_ns=0.000
  flat_timing: mode=func corner=fast_1p32V_m40C hold_wns_ns=0.035 hold_tns_ns=0.000
  clock_report: corner=slow_1p08V_125C lane_clock_spread_ns=0.048
  lane_boundary: func slow_1p08V_125C largest difference -6.3 ps at u_lane1/out setup_slack (ok)
  ir_sum: rail=VSS lane_pct=0.102 top_pct=0.136 sum_pct=0.238 limit_pct=3 ok
  antenna: lsync_top: 0 markers, 0 over the accepted ratio

Release 1.5's::

  flat_timing: mode=func corner=slow_1p08V_125C setup_wns_ns=0.364 setup_tns_ns=0.000
  flat_timing: mode=func corner=fast_1p32V_m40C hold_wns_ns=0.007 hold_tns_ns=0.000
  clock_report: corner=slow_1p08V_125C lane_clock_spread_ns=0.047
  lane_boundary: func slow_1p08V_125C largest difference -7.4 ps at u_lane0/out setup_slack (ok)
  ir_sum: rail=VDD lane_pct=0.108 top_pct=0.117 sum_pct=0.225 limit_pct=3 ok
  antenna: lsync_top: 0 markers, 0 over the accepted ratio

The frozen check of release 1.5 found its except list and goals current, and
its bad twin, a copy without one removed cell, was found stale as it must be.

The spare checks passed on release 2.1's lane and top, which are release 2.2's
base layers, and each bad twin failed as it must. The free-spare report of
release 2.2 counts the claimed NOR2 as logic::

  free spares: nor2   60 spares, largest 338.6 um at _06105_ (12.48, 277.83), 36 over 300 um
  free spares: FAIL group spare_48 is missing nor2

The census counts 19,568 placed cells at release 2.2's top, as at release
2.1's, and 18,196 at release 1.5's.

The netlist checks passed in both chains: each corrected top is equivalent to
the patched RTL, one NAND turned into a NOR is rejected, and the 16 bring-ups
at RTL and on the corrected top with and without layout delays keep 72 cycles
(tables ``doc/bringup_results_r22.rst`` and ``doc/bringup_results_200_r15.rst``).
The bench and model checks of both corrections passed in both chains, at
5.555 ns in release 2.2's chain::

  test=errors_run,seed=1          3.5 s  failed with 28 kept links
  test=align_boundary,seed=1   pass     3.4 s
  test=align_boundary,seed=1      3.9 s  BENCH FAIL: 4 errors, 2 of 2 placed cases caught
    second edge at E + 63 (E 6596, E_s 6659)
    code errors on lane 0, aligning edge one edge before B_400 (E_s 32664)
  1 of 1 boundary runs caught the released sources at 5.555 ns with the known miss alone

and at 5.0 ns in release 1.5's chain::

  test=errors_run,seed=1          4.7 s  failed with 28 kept links
  test=align_boundary,seed=1   pass     2.7 s
  test=align_boundary,seed=1      3.0 s  BENCH FAIL: 4 errors, 2 of 2 placed cases caught
    second edge at E + 63 (E 6604, E_s 6667)
    code errors on lane 0, aligning edge one edge before B_400 (E_s 32713)
  1 of 1 boundary runs caught the released sources at 5.0 ns with the known miss alone

The model checks passed in both chains (203 cases, and 18 of 18 cases of the
code error run test keep the link on the model without that correction).

Release 1.5's clock report gives every domain's insertion 5 ps lower than
release 1.4's in run 029 (2.936 ns against 2.941 ns at the slow corner, 1.275
ns against 1.276 ns at the fast one), with the same skews, crossing skews and
lane clock pins. The lanes and the clock tree are unchanged, and the cause was
not traced. ``runs/signoff.csv`` gains the rows of the two corrected tops, and
the row of ``lsync_lane_r21`` now gives 10,037 timed endpoints where run 029,
whose row was recorded again with ``--only`` from the same layout, gave
10,039; the cause of that difference was not traced either.

The clock reports of the two tops are kept as ``030_clock_report.txt`` and
``030_200_clock_report.txt``. Their title lines name ``lsync_top_r21`` and
``lsync_top_200_r14``, the levels whose routed tops the changes start from,
because the report took the release's level name; the files that they read,
named below the title, are the corrected tops'. The title names the corrected
level since 77b669f.

Cause and fix
-------------

``sysref_capture`` registers ``mf_last`` from its count and recognizes an
aligning edge one cycle after the input register captured it. With the edge
captured at E_s = B_n - 1 of the alignment in force, ``sync_out`` saw
``aligned`` and ``mf_last`` still high at edge E_s + 1, with its 32-cycle count
done and no lane request, and raised ``sync_n`` for one cycle. The bench's own
link monitor reports such a rise, but no sign-off run placed an aligning edge
one edge before a rising boundary: ``bringup_rearm`` places its link-down
edges 4, 8 and 12 edges past a boundary.

The correction gates the strobe in ``sync_out`` rather than in
``sysref_capture``, so that every register keeps its name and the routed
netlists keep their flops. In release 2.1's top, ``mf_last``'s flop has a free
inverted output, so a single spare NOR2 of that output and the align
register's D net gives the boundary term. Before the change was written, the
spare-cell stage of the trial was made a shared procedure, and the trial, made
again on release 2.0 built in the working folder, claimed the same three
spares, moved the same two nets aside and rerouted the same 10 nets as in run
027; its equivalence check passed at 55ff411.

In the working build, before this run, release 1.4's top was laid out again
with the ECO stage that 1d2f17b changed, which release 1.4 does not set: its
``eco.odb``, ``final.odb`` and ``final.def`` were byte-equal to run 029's.

``make ci`` passed at 55e0602 in a clean clone from an empty home folder in 31
minutes, at a low priority beside this run::

  14 passed, 0 failed

Not run: ``make ci`` at the later commits, which change the clock report's
title, the top picture's width and the documents, and a whole sign-off of
release 2.0 or of the trial at these commits. The pictures below and the ECO
region pictures were drawn from this run's DEFs by the scripts at a36a6f2.

.. image:: img/030_top_r22.png
   :width: 600

.. image:: img/030_top_200_r15.png
   :width: 600
