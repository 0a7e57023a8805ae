012: release 1.1.1, tests, records and scripts
==============================================

Release 1.1.1 changes no design. The layouts of release 1.1 are rebuilt
byte for byte from scripts that now hold each step once, the testbench gains
the cases that the interface allows at the register port during a reset, and
the records that release 1.1 left at run 010 or earlier are brought to the
ECO'd top.

The run
-------

The run started from a clean clone of commit e05a846 beside a copy of the
locked limits, with an empty build folder, as ``make signoff
SIGNOFF_FLAGS=--record``. It took 143 minutes without a stop, on a machine
shared with other runs, and ended as ``make signoff`` now ends, with ``signoff: release 1.1 FAIL in
own-checks`` from the listed lane boundary.

::

  SIGNOFF PASS lsync_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_top_eco_sysref: 31 passed; not applicable: rebuilt, faults, record

The own checks and the hand-off on the ECO'd top with the lane of the same
run gave run 011's figures, and fail only on the listed lane boundary:

=================================  =============================================
Own check                          Result
=================================  =============================================
flat timing                        PASS: func setup +0.413 ns slow, shift hold
                                   +0.039 ns fast; every loaded net of both
                                   levels annotated (17,833 and 19,684)
clock report                       PASS: insertion 2.967 ns slow and 1.258 ns
                                   fast, 0.196 ns on the worst crossing, the
                                   figures of ``runs/011_clock_report.txt``
summed IR drop                     PASS: VDD 0.206%, VSS 0.199%
scan shift, four-state, channels,  PASS
lane extraction, lane views
lane boundary                      FAIL (listed): 19.8 ps slow (3 paths) and
                                   10.6 ps fast (2 paths), shift mode
strict antenna                     PASS: no marker on the lane's or the ECO'd
                                   top's GDS
hand-off views                     PASS: written and read back, within 0.4 ps
                                   of sign-off at both levels
=================================  =============================================

::

  lane_boundary: shift slow_1p08V_125C u_lane1/in setup_slack 26.4165 26.4363 -19.8 3 misses
  ir_sum: rail=VDD lane_pct=0.098 top_pct=0.108 sum_pct=0.206 limit_pct=3 ok
  flat_timing: PASS on lane:signoff,top:signoff data

.. image:: img/012_top_final.png
   :width: 600

The picture is the ECO'd top of this run, the same layout as release 1.1's.

One copy of each step
---------------------

The lane and the top had their own copies of the corner setup, the scan swap
and stitch, the detailed placement, the shift-mode hold repair and the
floorplan's opening steps, and the release's repair on the routed top had a
copy in the ECO's stages. These now stand once in ``flow/common/``, and each
level keeps its own settings. The hand-off read-back and the lane view checks
share one parasitic annotation check in ``scripts/annotation.tcl``. The
duplicates listing went from 161 to 151 pairs with this change, and is at 157
after the stand-alone lane check, whose port lists match others by shape. The rows that remain between
the levels are the opening lines of each stage script, which load the shared
steps and the level's settings.

The three layouts of this run are byte-equal to run 011's:

=====================  ================================================================
``final.def``          SHA-256, runs 011 and 012
=====================  ================================================================
lsync_lane             95bafbec6dfbf901c1dd18dd741472ba296b32f0e31021b39a8af84c6e09c438
lsync_top (1.0.1)      3dca68a0a220241dcaf27bee4bded589caa0b8c1750b8b2d556ffe907a2dc896
lsync_top_eco (1.1)    a5bf50283f18a8c8153cfd5d498a22bde87f3047cd6beae0414a8ccd62ffe182
=====================  ================================================================

The same sums came from each step of the change, built one at a time, and
every stage's DEF, netlist, the lane's LEF and Liberty and the ECO's change
list were compared with the release's as well. Only reports changed. The top's
clock budget report now counts clk_dev sinks by their clock, as the lane's
did, so its clk_dev row no longer includes the 1,316 clk_qtr pins; the
figures that build the layout are unchanged. The hand-off timing tables of
both levels are equal before and after the shared annotation check.

Register port during a reset
----------------------------

The interface lets the host change ``reg_write``, ``reg_addr`` and
``reg_wdata`` once ``reg_ack`` is high, before it lowers ``reg_req``. The
``resets`` run now holds ``reg_req`` for three clk_mgmt cycles after the
acknowledge of a write, with the bus already changed, and pulses rst_dev_n
for 0.2 to 3 ns at 42 points of that hold. In 9 cases the port performs the
write again after the reset, with the data it held. The interface now says
that a reset while ``reg_req`` is still high may perform the access once more.

The same short pulse in the clk_mgmt cycle in which the host lowers
``reg_req`` shows a fault of the released port. It performs the write again,
counts itself idle meanwhile, takes the next read and acknowledges it with the
previous read's data without performing it. The ``ack_reset`` run, which
drives this case, fails with 23 errors and is kept as a listed miss (``make
sim-bench-misses``, key ``bench-ack-reset`` in ``signoff/pending``). With
fixed pulse widths it fails at 4 to 7 ns and passes at 8, 9, 10, 20 and
40 ns, so the interface now asks for rst_dev_n pulses of at least 40 ns, and
the ``resets`` run drives the case with 40 ns pulses among the sign-off runs.
The port is to be corrected by an ECO.

Mutants
-------

=============================  ===========  ===========  ==================================
Level, draw                    Before       After        Survivors after
=============================  ===========  ===========  ==================================
ECO'd top, general             26 of 30     27 of 30     6, 8, 24
ECO'd top, control             19 of 20     19 of 20     109
lane, general                  30 of 30     30 of 30     none
lane, control                  18 of 20     19 of 20     93
=============================  ===========  ===========  ==================================

Before is run 011. After is this run for the ECO'd top, and for the lane the
function checks (``--only lock,design,bench,coverage,mutants,gatesim
--record``) at commit 500d000, which adds the lane check below after this
run's lane sign-off (29 passed, 30 of 30 and 18 of 20). Those checks all pass,
gatesim with 24 of 24 items on the lane's synthesized and final netlists.

Top mutant 29 (the held write data loading on every clk_mgmt edge) is now
caught by the held-request cases of the ``resets`` run. It performs the
repeated write with the changed bus data and fails 9 checks. Lane mutant 103
(``out_first`` never raised) is caught by a second lane that the lane's
sign-off bench places outside the design, with lane 0's input, driving its
reset, divider phase, SYSREF pulse, SYNC~ and register port itself. In the
bring-up runs its ``out_first``, output timing, ``out_time`` and register
answers are checked against the interface. The mutant fails ``bringup`` seed
1 with 650 errors, for example ``stand-alone lane: out_first low on word 0 of
release multiframe 40``. The top's bench does not have this lane, so its runs
are as before.

Top mutants 6, 8 and 24, registers that lose their reset, also survived three
random register fills and the all-ones start, and mutant 109 the new cases.
The verification guide cites for each the rule of the interface that keeps
its value from the ports, as it does for lane mutant 93.

Bring-ups with the current delay file
-------------------------------------

The 16 bring-ups ran again with the bring-up delay file as it is now, which
leaves out the crossing limits of the synchronizer stages, on run 011's
netlists (equal to this run's) at commit a895287:

=====================================  =============================================
Configurations                         Result
=====================================  =============================================
release: RTL, lane and top netlists    PASS, 16 bring-ups at 72 cycles in each of
at zero delay, slow and fast           the seven configurations, no timing check
                                       failing outside a reset
ECO'd top at zero delay, slow and      PASS, 16 bring-ups at 72 cycles in each, no
fast                                   timing check failing outside a reset
=====================================  =============================================

The tables are ``doc/bringup_results.rst`` and ``doc/bringup_results_eco.rst``.

Records
-------

- ``runs/011_clock_report.txt`` is the crossing-skew report of the signed-off
  ECO'd top at both corners, from run 011's database, which is byte-equal to
  this run's.
- ``signoff/pending`` lists the two open items of the project's own checks
  and bench, ``check-lane-boundary`` and ``bench-ack-reset``, with their
  figures and causes. ``make signoff`` ends with the lane-boundary failure.
- The four-state and equivalence steps of the release make files reach the
  simulator's variables and the equivalence checker's verdict line through
  ``tools/``.

The test command, ``make ci``, passes in a clean clone of commit e6f5820 with
an empty home folder: 10 passed, 0 failed, in 10 minutes.

What was not run or stays open
------------------------------

- The lane-boundary misses of release 1.0.1 (5 shift-mode paths, up to
  19.8 ps, stand-alone pessimistic).
- The register port fault above, with rst_dev_n pulses under 8 ns.
- Top mutants 6, 8, 24 and 109 and lane mutant 93 survive.
- 26 one-track overflows at the top's global route (the route is run 011's).
- The bring-ups ran on run 011's netlists at commit a895287 and were not
  repeated after the bench changed. The ``bringup`` test did not change, the
  register driver now lowers ``reg_req`` after changing the bus in the same
  time step, and the stand-alone lane check is not part of the bring-up
  builds.
- The lane's whole sign-off in this run preceded the stand-alone lane check.
  Its function checks ran again at 500d000. Its layout checks were not
  repeated, since neither the RTL nor the layout changed.
- Not applicable at both levels: ``rebuilt`` (no view listed), ``faults``
  (no project fault listed) and ``record`` (figures written with
  ``--record``, not compared). The written figures equal run 011's.
