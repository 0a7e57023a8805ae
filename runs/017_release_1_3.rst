017: release 1.3, the register port ECO signed off on both grades
=================================================================

Release 1.3 corrects the register port by a functional ECO on each grade's
routed top (*Ugento-LSYNC specification*, section Register port correction
(release 1.3)). This run built both grades from a clean checkout and signed
off both ECO levels, with their own checks, hand-off views, netlist checks and
reset sweeps.

The run
-------

A clean clone of commit e2e7cb8 ran beside a copy of the locked limits, with
an empty build folder, as ``make -j2 signoff-1.3 SIGNOFF_FLAGS=--record``, on
15 cores (8 threads at 180 MHz, 7 in the 200 MHz grade). Nothing in the clone
changed while it ran, and e2e7cb8 is tagged ``v1.3``. The run took 188 minutes
(14:19 to 17:27 UTC). Each grade's job rebuilt its lane and signed it off,
rebuilt its start (release 1.1's ECO'd top at 180 MHz, release 1.2's top at
200 MHz), built the register port ECO, and then ran the ECO level's sign-off,
own checks and hand-off views, with the netlist checks and the reset sweeps
beside them.

::

  SIGNOFF PASS lsync_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_lane_200: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_top_eco_port: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS lsync_top_200_eco_port: 31 passed; not applicable: rebuilt, faults, record

The record check was not applicable because ``--record`` wrote the figures,
which are committed in ``runs/signoff.csv``; the lanes' rows did not change.
The two jobs ended with::

  signoff: release 1.3 at 180 MHz FAIL in own-checks
  signoff: release 1.3 at 200 MHz, the ECO'd top, every own check, hand-off view and netlist check passed

The 180 MHz failure is the listed lane boundary miss (``check-lane-boundary``),
the same as release 1.1's, since the top reads the same lane::

  lane_boundary: shift slow_1p08V_125C largest difference -19.8 ps at u_lane1/in setup_slack (3 misses)
  lane_boundary: shift fast_1p32V_m40C largest difference -10.6 ps at u_lane1/in setup_slack (2 misses)

Every other own check passed at 180 MHz, so make exited with status 2, as
``make signoff-1.3`` does until that miss is fixed.

``make -j2 signoff``, which runs releases 1.1, 1.2 and 1.3, was not run as a
whole in this release. Its parts took 131 minutes for releases 1.1 and 1.2 in
run 015, on the machine of that run, and 188 minutes for release 1.3 here.

Earlier layouts unchanged
-------------------------

The five layouts of releases 1.1 and 1.2, which release 1.3 starts from, were
rebuilt in this run and are byte-equal to run 015's, whose sign-off stands for
them:

=================================================  ================================================================
File                                               SHA-256
=================================================  ================================================================
``build/lsync_lane/final.def``                     95bafbec6dfbf901c1dd18dd741472ba296b32f0e31021b39a8af84c6e09c438
``build/lsync_top/final.def``                      3dca68a0a220241dcaf27bee4bded589caa0b8c1750b8b2d556ffe907a2dc896
``build/lsync_top_eco/final.def``                  a5bf50283f18a8c8153cfd5d498a22bde87f3047cd6beae0414a8ccd62ffe182
``build/grade_200/lsync_lane/final.def``           2db9fa3e098fbeeda14003b7298d2fbf4000429b3f442b35867966364e373b3c
``build/grade_200/lsync_top/final.def``            e2a95ff6c64e426cfe8391a3cf503e4d46a28613ad707927d050c04136685184
``build/lsync_top_eco_port/final.def``             b72a2dd3c083af28aa846cdbf450f6e5d32ff1ba1fcaf5325970de5a39f9e941
``build/grade_200/lsync_top_eco_port/final.def``   b0d9868fc5bfbefa86bc99efc71a35e9b72cbcd21ac88b0dfa8ec148097fa4cc
=================================================  ================================================================

The last two are this release's layouts. The working build made the same
seven files earlier on the same day.

The ECO
-------

==========================================  ========================  ========================
Figure                                      180 MHz                   200 MHz
==========================================  ========================  ========================
changed inputs, copied gates                35, 73                    35, 74
logic cells added, removed (goal)           147 (220), 153 (153)      99 (161), 91 (91)
cells resized, moved                        0, 0                      0, 0
nets rerouted (goal)                        441 (545)                 317 (468)
gcell edges over capacity, route, repair    0, 0                      0, 0
router violations                           0                         0
top setup, slow (start)                     +0.413 ns (+0.413)        +0.326 ns (+0.326)
top hold (start)                            +0.060 ns (+0.060)        +0.054 ns (+0.054)
flat setup, slow, func                      +0.413 ns                 +0.325 ns
flat hold, fast, shift                      +0.039 ns                 +0.024 ns
insertion, slow and fast                    2.967 and 1.259 ns        3.036 and 1.313 ns
skew in clk_dev, slow                       0.163 ns                  0.297 ns
worst crossing skew, slow and fast          0.196 and 0.065 ns        0.246 and 0.089 ns
lane clock pins, slow and fast              0.030 and 0.009 ns        0.034 and 0.015 ns
lane boundary, largest difference           19.8 ps (5 misses,        8.2 ps
                                            listed)
IR drop summed, VDD and VSS                 0.206% and 0.199%         0.260% and 0.232%
power, top with its lanes, typical          173.9 mW                  193.0 mW
cell area of the top                        331,237 um2               334,621 um2
top mutants killed, all and control         26 of 30, 19 of 20        26 of 30, 19 of 20
hand-off views against sign-off             within 0.5 ps             within 0.5 ps
==========================================  ========================  ========================

The cell counts and goals are sign-off's ``goals`` check; the flow's change
list counts fill, taps and antenna cells as well (320 added and 236 removed at
180 MHz, 247 and 155 at 200 MHz). At 180 MHz the repair stage's incremental
global route started from routes that overflow their gcell edges by one track
in all (GRT-1276), and reported no edge over capacity at its end. The worst
setup paths are the starts': the SYSREF_COUNT carry chain at 180 MHz and the
corner turn's read word select at 200 MHz. The new request clear
(``u_reg_port/u_dev_up_sync/stage2`` to the request's RESET_B) has 0.736 ns of
recovery slack at 180 MHz.

The crossing-skew reports of both ECO'd tops at both corners, from the own
checks of this run, are ``runs/017_clock_report.txt`` and
``runs/017_200_clock_report.txt``.

Checks beside sign-off
----------------------

- Netlist checks: each ECO'd routed netlist equals the patched RTL, and one
  NAND turned into a NOR fails the proof on a named output
  (``u_bank_a0.u_macro.A_ADDR[5]`` at both grades). The 16 bring-ups gave 72
  cycles at RTL and on the ECO'd netlist at zero delay and with slow and fast
  layout delays, with no timing check failed outside a reset, in 89 minutes at
  180 MHz (``doc/bringup_results_port.rst`` and
  ``doc/bringup_results_port_200.rst``).
- Reset sweep: ``reset_sweep`` seeds 1 and 2 passed on the patched RTL at
  both periods, and failed on the released port with its known misses, 12 and
  9 steps at 5.555 ns and 23 and 16 at 5.0 ns.
- Frozen list: ``eco-port-frozen-check`` passed and its bad twin, a list
  without one removed cell, failed as it must.
- Own checks at both grades: flat timing in both modes at both corners, the
  clock report, the summed IR drop, the scan shift with a bring-up after it,
  the four-state run, the channels (20.16 um between lanes), the lane's
  extraction against its whole sign-off run, the lane boundaries (the listed
  miss at 180 MHz) and the strict antenna check of both GDS, with no marker.
- Hand-off views of both ECO'd tops (GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC by mode and corner) were written and read back, and
  agree with sign-off within 0.5 ps.

The mutants of both ECO levels are the same: survivors 5, 8 and 24 (the top's
6, 8 and 24), 28, new, and 109 (*Ugento-LSYNC verification*, section Mutants,
which gives the interface rule that hides each). The general draw is at its
bar of 26.

Once the run had ended, ``make eco-port-ack-reset`` passed in the same clone at
both periods, and ``make sim-bench-misses`` and ``make GRADE=200
sim-bench-misses`` there still failed the locked ``ack_reset`` run on the
released port, with 23 errors at 5.555 ns and 32 at 5.0 ns. ``make ci`` passed in a clean clone of e2e7cb8 with an empty HOME,
11 passed and 0 failed, in 25 minutes, with the patched top's function checks
among them, and again in 23 minutes at c332c3e, which moved the ECOs' patch
step and the grades' release chains into one definition each.

.. image:: img/017_top_port_180.png
   :width: 600

The picture is the 180 MHz ECO'd top, drawn from the working build's
``final.def``, which is byte-equal to this run's. The ECO's cells lie in the
register port's strip on the west edge (``make eco-port-picture``):

.. image:: img/017_eco_port_region.png
   :width: 200

Added cells are red and removed cells blue. The 200 MHz region is
``img/017_eco_port_200_region.png``.
