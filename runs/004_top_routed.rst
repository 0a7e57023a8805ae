004: top routed, not signed off
===============================

The top was taken from placement through its designed clock distribution,
timing repair, shift-mode hold, global and detailed routing, fill and the GDS
merge with the routed lanes of run 003, on the flow at commit c7152ef. The
whole sign-off ran on the result. The top is not signed off.

Clock distribution
------------------

A trunk of seven placed buf_16 repeaters runs from the corner multiplexer up
the west strip and along the clock channel to its middle, with double width
and spacing. A placed H-tree feeds the four lane clock pins, and taps beside
its leaves feed the top's own registers. Delay cells bring each tap to the
lane registers' mean arrival (lane pin plus the 0.94 ns latency of the lane's
slow view). clk_mgmt is matched to clk_dev with three to six delay cells, so
shift mode needs no hold padding on the register port's crossings.

=================================  =====================  =====================
Figure (ns)                        placed, slow / fast    routed, slow / fast
=================================  =====================  =====================
root to lane pin                   1.760 / 0.775          1.946-2.028 / 0.835-0.868
lane pin spread (limit 0.1)        0.001 / 0.001          0.082 / 0.033
clk_dev sinks, skew                0.140 / 0.105          0.395 / 0.210
clk_dev and clk_qtr together       0.140 / 0.105          0.395 / 0.210
=================================  =====================  =====================

Congestion over the SRAM rows
-----------------------------

The first global route had 85,683 tracks over capacity. The placement fences
of run 002 acted as exclusive regions, so every repair buffer was kept out of
the channels, and the corner turn's unnamed gates were left free. About 2,000
nets crossed the SRAM rows, where only TopMetal1 runs north to south.

=================================================================  ===============
Change, judged at global route                                     Overflow
=================================================================  ===============
fences kept through repair (40 and 70 um channels)                 85,683 tracks
fences lifted after global placement                               38,316
corner-turn logic fenced in a 140 um bank channel, clock 80 um     21,660
west strip 70 to 140 um, shared pipeline stages placed by hop      about 580 edges
column channels 20 to 80 um, block times kept with reg_bank        40 to 66 edges
=================================================================  ===============

The detailed route, bounded to 900 s, stopped at 6,004 violations, and
sign-off's checker counts 8,171. The die grew to 3,550 x 1,633 um (5.80 mm2)
from the plan's 3,300 x 1,600 um. The lane channels stay at 20.16 um, within
the 30 um limit.

Sign-off
--------

One whole run (``signoff run signoff/lsync_top.toml``, 27 minutes at -j 6)
ended ``SIGNOFF FAIL lsync_top (not signed off): 21 passed; failed: gatesim,
goals; open: crossings, routing, antenna, drc, lvs, slack, electrical,
record``. Gatesim and goals failed only because their pending rows had nothing
left under them: every bench run passes on the synthesized and final netlists
from random starts, and the goals hold (latency 72 cycles, spread 0, 2 samples
per lane per cycle). Those rows were removed, and the 34 unlisted crossings of
the register port were listed afterwards, which a ``--only crossings`` run
confirmed.

At gate level, the runs on the synthesized and final netlists (four starts
each) print ``FIGURE latency_cycles 72`` and ``FIGURE latency_spread_cycles 0``
in all 72 logs that carry the figures, so the 16 bring-ups keep their latency
on the netlists.

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
placement, macros, grid, power (189.7 mW), ir (0.167%), corners, parasitics,
clocks, sdc, constrained, exceptions and levels.

=============  ================================================================
Check          Figure
=============  ================================================================
routing        8,171 violations, 3,552 of them TopMetal1 spacing over set A
drc            2,968 markers (TM1.b 2,163, M5.b 414)
lvs            76 shorts
antenna        473 nets, worst reg_wdata[10] at 507.6 against 200
slack          setup -0.270 ns slow (u_lane0 out_time[14] to
               u_ct_write/first_time[14]), hold -0.135 ns fast into
               u_bank_a0 A_DIN[8] (74 endpoints), hold -0.175 ns in shift
electrical     1,545 pins over the 0.6 ns slew limit at slow
record         no row for the top in runs/signoff.csv yet
=============  ================================================================

No timing repair runs after global or detailed routing yet, which causes the
slack and slew misses. The diodes put in on the global routes do not survive
the detailed route.

Own checks on the same data
---------------------------

``make own-checks`` on the sign-off databases of runs 003 and 004:

===================  ======  ===============================================
Check                Result  Figure
===================  ======  ===============================================
flat timing          FAIL    setup -0.390 ns slow, hold -0.153 ns fast,
                             shift hold -0.286 ns fast
clock report         PASS    largest insertion 3.482 ns (limit 5.1), domain
                             skew 0.362 ns, crossing skew 0.557 ns (limit 0.6)
IR drop, summed      PASS    VDD 0.272%, VSS 0.352% (limit 3%)
scan shift           PASS    all 20 chains shift a marker in their length
channels             PASS    lane gaps 20.16 um (limit 30)
===================  ======  ===============================================

Flat timing is 0.02 to 0.12 ns worse than the top alone, partly because the
mean clock arrival that the port budgets count from includes the lanes'
registers when the design is read flat.

The crossing-skew report of the deliverables, from the same databases, is
``runs/004_clock_report.txt``.

.. image:: img/004_top_final.png
   :width: 600
