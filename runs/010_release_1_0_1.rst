010: release 1.0.1, lane views from sign-off's extraction
=========================================================

A read of the hand-off views and the checks behind them found five faults
(H1 to H5 in the design review). The two that move figures are the lane
views and the Liberty revision. The top's flow, its stand-alone sign-off and
its hand-off read lane views written from the router's extraction, and the
project's own timing checks read the kit's copy of the cells' Liberty
(revision 0.1.4) while the flow and sign-off read the platform's (0.1.3).

On one lane path the kit's copy gave 4.741 ns of data delay against 4.468 ns
in the lane's sign-off, on the same netlist and SPEF, with loads 11% higher
(``_14001_/X``: 11.8 against 10.6 fF). A lane session with each combination
of Liberty copy and netlist source showed that the copy is the whole cause.
Linking from Verilog without LEF and the SPEF's 1.12 capacitance unit change
nothing::

  Liberty 0.1.3, database     data arrival 5.4334 ns   slack +0.5392 ns
  Liberty 0.1.4, database     data arrival 5.7181 ns   slack +0.2431 ns
  Liberty 0.1.3, Verilog      data arrival 5.4334 ns
  Liberty 0.1.4, Verilog      data arrival 5.7181 ns

Every timer now reads revision 0.1.3 and the kit's SRAM views. The lane views
are written from sign-off's own extraction of the routed lane, one corner a
session, and that extraction is held equal to the lane's whole sign-off run.
Flat timing now keeps coupling capacitance when it reads a lane's SPEF into an
instance. It had dropped the coupling capacitors on the lane's port nodes, up
to 13 fF on an output.

The lane views then differ from the lane's extracted netlist by at most
2.2 ps, where the release 1.0 views differed by up to 92.3 ps::

  release 1.0 views   slow  +92.3 ps at scan_out[2] setup (742 of 744 figures over 5 ps)
                      typ   -30.1 ps at scan_out[3] arrival (739 over)
                      fast  -20.5 ps at rst_n setup (185 over)
  release 1.0.1 views slow  +2.2 ps at out_time[27] arrival
                      typ   -1.8 ps at scan_out[1] setup
                      fast  -0.6 ps at out_time[45] setup

The top's stand-alone slack on each lane boundary, against flat timing, was
measured on both releases with the same check (tolerance 10 ps):

=======================  ==================================  ===========================================
Mode and corner          release 1.0 (largest, misses)       release 1.0.1 (largest, misses)
=======================  ==================================  ===========================================
func slow                +66.4 ps out of u_lane0, 16         -8.2 ps out of u_lane0, 0
shift slow               +92.3 ps out of u_lane3, 12         -19.6 ps into u_lane2 (scan_in), 3
func fast                -14.5 ps out of u_lane0, 8          -3.0 ps out of u_lane1, 0
shift fast               -15.2 ps into u_lane3, 3            -10.6 ps into u_lane1 (scan_in), 2
=======================  ==================================  ===========================================

The five misses left are shift-mode setup through the lanes' scan inputs, and
stand-alone timing is the pessimistic side of each. The lane's scan_in[3]
runs 700 ohm and 86 fF inside the lane before its first buffer, which the
view lumps into the pin. Moving each scan input tree's root to its pin was
tried twice in the lane's flow. With every input buffer moved to its pin (70
cells), the detailed route left 2 violations at the SRAM's middle pins after
three rounds and 17 nets over the antenna limit. With the four scan roots
alone, it still had 4 violations after six minutes and was stopped. The lane
was kept as signed off, and the check stays a listed miss.

The run
-------

The run started from a clean clone of commit 4ae38fa beside a copy of the
locked limits, with an empty build folder, as ``make signoff
SIGNOFF_FLAGS=--record``. Before the own checks began, the clone was brought
to commit 0a8f33c, which adds the antenna check to ``make own-checks`` and
writes the hand-off constraints for each corner. Those commits change no
source, constraint, layout script or sign-off configuration of either level.
The lane's ``final.def`` equals run 009's, and the top's equals the one built
in the main tree.

::

  SIGNOFF PASS lsync_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================================  ======================  ======================
Figure (sign-off)                  lsync_lane              lsync_top
=================================  ======================  ======================
setup, func, slow                  +0.489 ns               +0.536 ns
hold, fast                         +0.062 ns               +0.061 ns (shift)
shift setup, slow                  +17.72 ns               +20.35 ns
IR drop (sign-off's own feed)      0.098%                  0.112%
electrical                         19 of 19                19 of 19
router violations, LVS             0, clean                0, clean
DRC                                clean                   clean
placed cells                       17,739                  19,186
mutants killed (general, control)  100%, 90%               86.7%, 95%
=================================  ======================  ======================

The top's stand-alone setup went from +0.697 to +0.536 ns, because the new
views give the lanes' outputs their real clock-to-output, and its worst hold
from +0.037 to +0.061 ns.

=================================  =============================================
Own check                          Result
=================================  =============================================
flat timing                        PASS: func setup +0.517 ns slow, hold
                                   +0.062 ns fast (into an SRAM address pin),
                                   shift hold +0.040 ns fast; every loaded net
                                   of both levels has parasitics
clock report                       PASS: insertion 2.968 ns slow and 1.259 ns
                                   fast, skew 0.163 ns in clk_dev, 0.196 ns on
                                   a crossing, lane pins 0.030 ns apart
summed IR drop                     PASS: VDD 0.206%, VSS 0.199%, against 3%
scan shift                         PASS, with a bring-up after shifting
four-state run                     PASS
channels                           PASS: lane channels 20.16 um
lane extraction                    PASS: equal to the lane's sign-off run
lane views                         PASS: within 2.2 ps of the lane's netlist
lane boundary                      FAIL: 5 shift-mode misses, up to 19.6 ps,
                                   all pessimistic, as above
strict antenna                     PASS: no marker on the lane's or the top's
                                   GDS at a metal ratio of 200
=================================  =============================================

On the lane 1 path from ``u_fir/product[0][1][1]`` to
``u_fir/group_sum[0][0][18]``, flat timing on the run 010 databases and the
lane's own sign-off timing now give the same data delay, 4.4681 ns from the
launching clock pin to D (slack +0.5391 and +0.5392 ns), where release 1.0's
flat timing gave 4.741 ns.

Release 1.0's flat timing read revision 0.1.4 and gave +0.243 ns of setup.
The same check with revision 0.1.3 and coupling kept gives +0.517 ns on the
release 1.0 databases too, so the difference is the Liberty, not the layout.

The hand-off insertion table is now measured at every sink of each clock
(clk_qtr 2.835 to 2.968 ns at slow in the flat report), in place of the
latency report's 4.29 to 4.90 ns. At global route the top has 26 gcell edges
over capacity by one track each (21 in run 009), so the zero-overflow
criterion is still not met. The detailed route has no violation.

.. image:: img/010_top_final.png
   :width: 600
