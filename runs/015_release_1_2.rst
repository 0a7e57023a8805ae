015: release 1.2, the 200 MHz grade signed off beside release 1.1
=================================================================

Release 1.2 adds the 200 MHz grade. This run built and signed off both
releases side by side from a clean checkout, and held the grade's netlists to
their RTL and its bring-ups to release 1.1's latency.

The run
-------

A clean clone of commit fe235be ran beside a copy of the locked limits, with an
empty build folder, as ``make -j2 signoff SIGNOFF_FLAGS=--record``. Release
1.1 ran on 8 threads and the grade on 7, on 15 cores. Its make file called
``make signoff-1.1`` and ``make signoff-1.2`` (``make GRADE=200
signoff-grade``) as two jobs. While the run went on, the hand-off constraint
writer was found to stop on the grade table in a check of the grade in the
working tree. At 09:22 UTC, 57 minutes in, while both tops were in sign-off,
the clone was moved forward to 952fbed, which changes only
``flow/handoff_sdc.tcl``. No step before the hand-off reads that file. The
layouts and both lanes' sign-offs ran at fe235be, and the own checks and
hand-off views of both releases at 952fbed. The run took 131 minutes (08:25 to 10:36 UTC).

::

  SIGNOFF PASS lsync_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_lane_200: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_top_eco_sysref: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS lsync_top_200: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check was not applicable because ``--record`` wrote the figures,
which are committed in ``runs/signoff.csv``. Release 1.1's rows did not
change. The two jobs ended with::

  signoff: release 1.1 FAIL in own-checks
  signoff: grade 200, both levels, every own check and hand-off view passed

Release 1.1's failure is the listed lane boundary (``check-lane-boundary``),
so make exited with status 2, as ``make signoff`` does until that miss is
fixed. The grade's own checks all passed: flat timing in both modes at both
corners, the clock report, the summed IR drop, the scan shift with a bring-up
after it, the four-state run, the channels, the lane's extraction and views,
the lane boundaries and the strict antenna check of both GDS. Its hand-off
views were written and read back, and agree with sign-off within 0.5 ps at
the lane and 0.4 ps at the top.

Release 1.1 unchanged
---------------------

The three layouts of release 1.1 were rebuilt from the grade table and the
grade's scripts with the grade's settings absent, and are byte-equal to run
011's:

==========================================  ================================================================
File                                        SHA-256
==========================================  ================================================================
``build/lsync_lane/final.def``              95bafbec6dfbf901c1dd18dd741472ba296b32f0e31021b39a8af84c6e09c438
``build/lsync_top/final.def``               3dca68a0a220241dcaf27bee4bded589caa0b8c1750b8b2d556ffe907a2dc896
``build/lsync_top_eco/final.def``           a5bf50283f18a8c8153cfd5d498a22bde87f3047cd6beae0414a8ccd62ffe182
``build/grade_200/lsync_lane/final.def``    2db9fa3e098fbeeda14003b7298d2fbf4000429b3f442b35867966364e373b3c
``build/grade_200/lsync_top/final.def``     e2a95ff6c64e426cfe8391a3cf503e4d46a28613ad707927d050c04136685184
==========================================  ================================================================

Release 1.1's own checks and hand-off gave run 012's figures, with the listed
lane boundary miss (19.8 ps slow, 10.6 ps fast, shift mode). Its lane sign-off
now runs the stand-alone port check as a bench of its own, and its power and
IR checks pass (lane 35.7 mW at the typical corner).

The grade
---------

==========================================  =============================  ==============================
Figure                                      180 MHz (run 011, this run)    200 MHz (this run)
==========================================  =============================  ==============================
lane setup, slow                            +0.489 ns                      +0.501 ns
lane hold, fast                             +0.062 ns                      +0.058 ns
top setup, slow                             +0.413 ns                      +0.326 ns
top hold, fast                              +0.060 ns                      +0.054 ns
flat setup, slow, func                      +0.413 ns                      +0.325 ns
flat hold, fast, shift                      +0.039 ns                      +0.024 ns
insertion, slow and fast                    2.967 and 1.258 ns             3.036 and 1.313 ns
skew on the worst crossing, slow and fast   0.196 and 0.065 ns             0.246 and 0.089 ns
lane boundary, largest difference           19.8 ps (5 misses, listed)     8.2 ps
IR drop summed, VDD and VSS                 0.206% and 0.199%              0.260% and 0.232%
placed cells, lane and top                  17,739 and 19,292              17,952 and 19,527
power, lane and top with its lanes          35.7 and 173.9 mW              39.6 and 193.0 mW
top mutants killed, all and control         27 of 30, 19 of 20             27 of 30, 19 of 20
==========================================  =============================  ==============================

The grade's worst setup path at the top is the corner turn's read word select
(``u_ct_read/select[0]`` to ``bf_data[50]``), and at the lane the delay
buffer's read offset to its read word. The SYSREF_COUNT carry chain, the worst
path of the ECO'd top at 180 MHz, is no longer among them, because the grade's
top is synthesized with the counter at 5.0 ns. The top mutants that survive
are 6, 8, 24 and 109, as at 180 MHz, and lane mutant 93.

The grade's top left global routing with 8 edges over the router's adjusted
capacity by one track, against 26 at 180 MHz, and detailed routing ended with
no violation::

  [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

These stay listed as ``grade-200-global-route`` (run 014).

The grade's crossing-skew report at both corners, from the own checks of this
run, is ``runs/015_200_clock_report.txt``.

Netlist checks
--------------

``make GRADE=200 grade-checks`` and ``grade-checks-bad`` ran in the working
tree at fe235be on the same netlists as this run (MD5 of ``final.v``: lane
553b81be81f5, top d70f530c1f8a). Both routed netlists equal their RTL, and a
NAND turned into a NOR fails each proof on a named output (``cfg_rdata[10]``,
``u_bank_a0.u_macro.A_ADDR[5]``). The 16 bring-ups gave 72 cycles in all 7
configurations, with no timing check failed outside a reset, in 79 minutes
(``doc/bringup_results_200.rst``). ``make GRADE=200 sim-bench`` passed its 12
runs at 5.0 ns on the same RTL and bench, in a build of its own.

``make ci`` passed in a clean clone of bd4f262 with an empty HOME, 11 passed
and 0 failed, in 13.4 minutes, with the grade's lane through placement and its
early sign-off.

.. image:: img/015_top_200_final.png
   :width: 600

The picture is the grade's top of this run.

The grade keeps the register port fault: ``make GRADE=200 sim-bench-misses``
fails its ``ack_reset`` run with 32 errors at 5.0 ns (23 at 180 MHz), for
example ``write of 0x0000026e to 0x1300, rst_dev_n 600 ps into the
acknowledge, left 0x00000018``.
