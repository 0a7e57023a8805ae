Release notes
=============

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0``. Its figures come from run 009 at
commit 12541ea, in which ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both
levels from a clean checkout with an empty build folder in 4,901 s. The
commits between 12541ea and the tag add run records, documents and the
bring-up results, and put the four-state simulation into ``make
own-checks``. They change no RTL, constraint, layout script or sign-off
configuration.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Whole sign-off (run 009)
     - Release run against the record
   * - ``lsync_lane``
     - ``SIGNOFF PASS lsync_lane: 28 passed``
     - ``SIGNOFF PASS lsync_lane: 29 passed``, record 17 of 17
   * - ``lsync_top``
     - ``SIGNOFF PASS lsync_top: 29 passed``
     - ``SIGNOFF PASS lsync_top: 30 passed``, record 19 of 19

The lock check is not applicable in a checkout that has no locked copy of the
limits beside it. Where there is one, it runs and passes, so the counts are 30
and 31 in place of 28 and 29.

The project's own checks pass on the same databases: flat timing across the
hierarchy in both modes at both corners (func setup +0.243 ns slow, hold
+0.022 ns fast), the clock report at both corners (largest insertion
3.051 ns, crossing skew 0.167 ns), the summed IR drop (VDD 0.218%, VSS
0.200%), the scan shift with a bring-up after it, the four-state simulation
and the lane channels.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views of each level under
``build/handoff/lsync_lane/`` and ``build/handoff/lsync_top/``, and
``make handoff-check`` reads them back and compares them with sign-off.

============================  ==================================================
View                          Files
============================  ==================================================
layout                        ``NAME.gds``, ``NAME.lef``
netlist                       ``NAME.v``
timing                        ``NAME_slow_1p08V_125C.lib``,
                              ``NAME_typ_1p20V_25C.lib``,
                              ``NAME_fast_1p32V_m40C.lib``, each written with
                              one corner loaded
parasitics                    ``NAME.CORNER.spef`` at the same three corners
constraints                   ``NAME.func.sdc``, ``NAME.shift.sdc``
============================  ==================================================

In run 009 the views agreed with sign-off within 1.6 ps in the lane and 4.2 ps
in the top (tolerance 5 ps).

Open items
~~~~~~~~~~

- The top's global route keeps 21 one-track overflows, so the floorplan
  criterion of zero overflow is not met. The detailed route finishes with no
  violation.
- Lane mutant 103 survives. A written proof in the verification guide shows
  that no top output changes, and the proof is not machine-checked.
- The top's mutant scores are 86.7% over all modules and 95% in control
  logic. The survivors are listed in the verification guide.
- The lane views that the top's flow and its stand-alone sign-off read were
  written from the router's extraction and are up to 87 ps optimistic on
  clock-to-output. Flat timing, which reads both extracted netlists, passes
  and is the arbiter for release 1.0.
- The hand-off insertion table gives the clk_qtr row as 4.29 to 4.90 ns at
  the slow corner, because the latency report counts the path to the clk_qtr
  gate twice. The flat clock report's figure, 3.051 ns for the largest
  insertion, stands for it in the integration notes.
