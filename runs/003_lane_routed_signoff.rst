003: lane routed and signed off
===============================

The lane was taken from its placed database through the clock tree, timing
repair at both corners, shift-mode hold, global and detailed routing, fill and
the GDS merge, and the whole sign-off ran on the result. The flow is at commit
6f707ec, and ``make lane-signoff`` rebuilds the run from the sources in about
2.5 minutes of layout and 13 minutes of sign-off.

The verdict is ``SIGNOFF PASS lsync_lane: 29 passed``. Frozen, rebuilt, levels,
goals and faults have nothing to judge at this level.

Congestion at the SRAM's south-east corner
------------------------------------------

The first global route (a flat layer adjustment of 0.3, placement density 0.60)
left 67 tracks over capacity on 66 gcell edges, 31 on Metal2 and 36 on Metal4,
in one spot just above the SRAM's south end. Of the 1,678 nets there, 417 run
from the south strip (register, packer, multiframe counter and ILAS logic)
north to the filter and the receiver. They must pass the SRAM's south-east
corner, where only Metal2 and Metal4 run north to south. Metal5 was 8.6% used.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Change, judged at global route
     - Overflow
   * - density 0.55, 0.65, 0.70, 0.75
     - 351, 902, 850, 480
   * - SRAM pin halo 20 um
     - 419
   * - partial blockage (45%, 350 x 190 um) at the SRAM's south-east corner
     - 122
   * - adjustments 0.3, 0.3, 0.2, 0.1, 0.15 on Metal1 to Metal5, with the blockage
     - 1
   * - density 0.58
     - 0

The partial blockage, the per-layer adjustments and a density of 0.58 were kept.
The lower density also raised the setup slack at sign-off from 0.149 to 0.332
ns. Placement results move with small setting changes, so zero overflow is not
a wide margin.

Detailed routing and sign-off fixes
-----------------------------------

- Two Metal2 spacing faults at the middle of the SRAM's pin row stayed through
  three routing rounds, and the router cures antennas only on a clean route.
  Widening the pin-side halo from 12 to 16 um gave a clean route in one round.
- The first sign-off run could not read the netlist, because 460 scan nets had
  the names of their cells. The nets were renamed, and the final stage now
  checks for it.
- A tie-high tree driving 1,300 reset pins had 1.05 ns of slew. Constant nets
  are not timed, so repair never saw it. Every tie load now gets its own tie
  cell before placement.
- The GDS lost its vias in the first stream, which gave 17,947 LVS opens. After
  the fix DRC and LVS are clean.

Figures
-------

All from sign-off on the final layout.

=================================  =========================================
Item                               Value
=================================  =========================================
setup slack, func                  +0.332 ns slow, +2.03 typ, +2.18 fast
hold slack                         +0.051 ns (fast corner, SRAM pin B_MEN)
shift mode                         setup +17.98 ns, hold as in func
clock latency, mean                1.044 ns (budget from the lane pin 2.2 ns)
clock skew                         0.171 ns (the plan's lane budget 0.3 ns)
port skew                          0.086 ns
clock slew at registers (typ)      92 ps (limit 150)
global-route overflow              0
router violations, DRC, LVS        0, clean, clean
utilization                        58.2% (51.8% at the floorplan)
cells                              14,192 synthesized, 18,783 placed
wire                               1.263 m, 132,174 vias
power, IR drop                     39.6 mW, 0.23% (limit 1.5%)
=================================  =========================================

Not covered here
----------------

The IR figure feeds the lane at every TopMetal1 pin, so it understates the
drop that the top's straps add. The summed figure of both levels is the
project's own check. Fast-corner hold into the SRAM (51 ps) is the thinnest
margin, and flat timing at the top may erode it. The SPEF is a nominal
extraction.

.. image:: img/003_lane_final.png
   :width: 300
