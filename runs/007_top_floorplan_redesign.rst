007: top floorplan from the data flow
=====================================

Run 005 stopped at 1,817 router violations after the channels had been
widened twice. Its global route, rebuilt here from the same flow, had 4,995
gcell overflows, 981 of them on TopMetal1 over set A, and 1,216 nets with pins
on both sides of set A. The floorplan was redesigned from the data flow and
each change was judged at global route, in the order below. The four findings
of the review of the widened floorplan (T1 to T4 in the design review) were
each checked on these databases first.

================================================================  ==========  ==========  ===========
Change, judged at global route                                    Overflow    TopMetal1   Nets across
                                                                                          set A
================================================================  ==========  ==========  ===========
run 005's floorplan (clock channel 80 um, column channels 80 um)  4,995       981         1,216
landing data in the bank channel, time registers under each       2,647       1,755       1,216
lane, column channels 20 um, clock channel 100 um, TopMetal2
straps 4 um, bank straps at 40 and 150 um, clk_mgmt beside the
trunk
scan chains ordered band by band (commit ac150fc)                 808         538         860
lane data pins spread along the lane's south edge (run 006)       980         752         863
gates between pipeline stages moved with the stages               149         51          636
clock channel 140 um                                              8           3           568
================================================================  ==========  ==========  ===========

Two causes were not in the review. The scan snake sorted its flops by band
first and by position last, so the position decided the order and about 300
chain wires crossed set A. And the OR gates that merge the four lanes'
configuration answers, with the buffers that placement had put in front of
them, stayed at the south edge where global placement left them, after the
pipeline stage had moved their registers into the clock channel. Each answer
bit then crossed both SRAM rows twice. Both were fixed at their cause.

The count under lane 0 (387 nets against 391 usable tracks at 100 um) set the
clock channel at 140 um. The crossing budget of every cut is in the
specification's floorplan section and is written by ``make top-budget``.

Route and repair
----------------

At global route the slow corner had +0.06 ns of setup before repair and
+0.26 ns after it, with hold met at both corners. The detailed route finished
in 28 s with 0 violations and no antenna nets, and was not bounded in time. A
new stage then repairs on the extracted wires with func and shift loaded as two
modes at both corners. Before that stage was right, it read the shift
constraints into the default mode, which dropped the func ones. With the modes
in order it reports:

===================  ====================  ====================
Scene                routed                repaired
===================  ====================  ====================
func, slow           setup +0.20, hold     setup +0.20, hold
                     +0.14                 +0.22
func, fast           hold +0.05            hold +0.07
shift, slow          hold +0.11            hold +0.22
shift, fast          hold +0.03            hold +0.08
===================  ====================  ====================

The die is 3,370.08 x 1,693.44 um (5.71 mm2) with 18,870 placed cells besides
fill. The flow is at commit 824aa5a.

Sign-off
--------

The whole sign-off of this layout (``signoff run signoff/lsync_top.toml
--record``) passed every check that finished but electrical. It was stopped
after 40 minutes, while two of the kit's extra DRC decks were still running,
once the fixes of run 008 were ready, so it wrote no figures. The finished DRC
decks had found one marker, M4.d (minimum Metal4 area) on a via stack inside
lane 2 at (2201.66, 626.075), where the lane's own GDS holds a polygon of
0.1449 um2 against 0.144 um2. The checks that passed include routing, LVS,
antenna, slack, crossings, IR, gate-level simulation and mutants.

.. code-block:: text

  FAIL  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 100 pins over; worst rebuffer1516/A 0.9838 ns (at most 0.6)
        fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[16], ...

The report lists 100 pins and stops there. 75 of them lie on buffer trees
that timing-driven placement built on shared ties: 52 RESET_B pins of flops
without a reset in the register port and bank, and the buffers in front of
them. Constant nets are not timed, so no repair saw
their 0.98 ns. The other 25 exceed 0.6 ns by up to 0.11 ns, because the router's
extraction is nominal while sign-off raises wire capacitance by 12% at the
slow corner. The four scan output gates and two of lane 0's scan outputs drive
their ports with no buffer. Run 008 fixes all three at their cause.

Clocks, flat, from sign-off's extraction (``runs/007_clock_report.txt``):
largest insertion 3.087 ns, skew within a domain at most 0.280 ns, crossings
at most 0.166 ns, lane clock pins 0.079 ns apart at slow and 0.042 ns at fast.

.. image:: img/007_top_final.png
   :width: 600
