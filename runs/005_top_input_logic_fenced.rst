005: top with its input logic fenced and repairs after routing
==============================================================

Run 004 left 1,846 nets crossing the SRAM rows. The hold multiplexer and
inverter in front of each landing register and each block-time register had
been placed in the bank channel, so each bit crossed set A twice, down and back
up. The 1.685 ns inv_1 on the worst setup path was one of them: repair after
the clock tree had moved it south, leaving a 0.45 pF wire back up to its
register. Global routing also overestimated TopMetal1 (no congestion at a 0%
adjustment, yet about 3,300 TopMetal1 violations after detailed routing), and
no repair ran after routing, so antennas were never cured.

The flow at commit 663fb8b fences the input logic of the landing and
block-time registers (two levels back) with its register during global
placement, which cut the crossing nets to 1,157. Global routing holds back
30% of TopMetal1, 10% of TopMetal2 and 20% of Metal5. After global routing,
design rules, setup and hold are repaired with both corners loaded, followed
by a full second route. Antennas left by the detailed route get diodes and are
routed again within 90 s. The run was built in a separate build folder from
the same sources, with the lanes of run 003.

==================================  ==================  ====================
Figure (sign-off)                   run 004             run 005
==================================  ==================  ====================
gcell edges short, global route     66                  35 (9 before repair)
router violations                   8,171               1,817
TopMetal1 spacing                   3,552               423
antenna nets                        473                 30
func setup, worst                   -0.270 ns           +0.432 ns
func hold, worst                    -0.135 ns (fast)    met at every corner
shift hold, worst                   -0.175 ns           -0.253 ns
slew pins at slow                   1,545               446
capacitance pins                    18                  1
==================================  ==================  ====================

Sign-off ran only routing, antenna, slack and electrical on this layout, and
all four stay open. DRC, LVS, clocks and gate-level simulation were not run, so
their figures in ``signoff/pending`` are still run 004's.

Still failing
-------------

- Shift hold fails on u_reg_port/request to u_reg_port/u_request_sync/stage1
  (42 to 49 endpoints per corner). Shift hold is repaired only before routing,
  and the routed clk_dev tree arrives about 0.4 ns later than clk_mgmt, which
  undoes the matching that those paths rely on.
- One net (net11267) is left open by the bounded reroute after the antenna
  repair. A 300 s reroute closed it and left 1,417 violations but 50 antenna
  nets, so it was not kept.
- The remaining violations are mostly Metal5 (533 shorts, 419 spacing) and
  TopMetal1 over the east half of set A, between x = 1,000 and 1,550 um.
- The lane clock pins spread by 0.098 ns at slow against the 0.1 ns budget
  (0.082 ns in run 004).

.. image:: img/005_top_final.png
   :width: 600
