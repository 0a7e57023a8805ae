018 to 025: the 2.0 layouts and the top's global route
======================================================

These runs built release 2.0 (``make RESPIN=r2``) in the working build, each
from the commit or settings named, and judged each change at the global route
of the top. None was signed off. The aim was a top with no gcell edge over the
global router's adjusted capacity before detailed routing, with the spares in
place, where release 1.1's top had 26.

Spare groups
------------

The first lane build gave every 120 um tile with ten logic cells a group at
the centre of its cells (44 groups). At the top, 200 um tiles with 30 cells
gave 57 groups, 3.26% of the placed logic, and the build stopped on its area
bound::

  flow: 57 spare groups of 10 cells on 200 um tiles, 8894 um2 beside 273060 um2 of cells (3.26%)
  Error: scan_stitch.tcl, 16 the spares take 3.26% of the cell area, over the 3.00% allowed

Tiles also left the top's north strip, where the lane input buffers stand in
four clusters, more than 1,100 um from a group. The groups now go where logic
lies beyond the placement spacing (specification, Full-layer respin, Count and
spacing): 39 groups in the lane at 130 um and 52 at the top at 250 um, with
the area bound taken from release 1.3's routed cell area.

Top global route
----------------

==================  ==========================================================  =====  =======  =========
Run                 Change                                                      First  After    Slow
                                                                                route  repair   setup
==================  ==========================================================  =====  =======  =========
release 1.1 (010)   no spares, lanes' scan inputs buffered at the chain heads   8      26       +0.536
018                 spares, lanes' scan inputs buffered at their pins           9      6        +0.41
019                 clock channel and west strip 20 um wider                    10     4        n/m
020                 lane bus pins six tracks apart                              2      13       +0.57
021                 eight tracks apart, TopMetal1 tracks at 3.28 um             3      6        n/m
022                 chains ending at four depths, with 019's widening           0      0        +0.04
023                 022 without the widening, spare flops on the nearest tree   13     4        +0.37
024                 023 with the spare flops on clk_dev again                   0      2        +0.67
025                 chains from 35 um, the top's groups covering every row      1      2        +0.99
==================  ==========================================================  =====  =======  =========

Run 018's six edges lay at the top of the clock channel under lanes 1 and 2
(Metal3 and Metal5), where the register bank's request and answer chains end
at the lanes' configuration pins, and in the west strip beside set A's
north-west corner. Widening both pieces (019) left the same places over
capacity. The lane's pin placer had packed its 66 configuration pins into
32 um beside the middle window (0.48 um apart), so every chain ended within
that width. Six tracks between pins (020) spread them over 95 um and left one
edge there, but the route then put a register bank net into a lane data
column over set A, an 11-edge collision on TopMetal1::

  Vertical congestion  capacity:1 usage:2   (590.4000, 360.0000) - (597.6000, 367.2000)
  srcs: net:net8273 net:net9942

``net8273`` carries lane 0's ``out_data[22]`` to its landing register, and
``net9942`` a stage of ``request_shared`` down to the corner turn. TopMetal1 is
the only layer that crosses an SRAM row north to south. The kit's routing view
puts its tracks 2.28 um apart, while a wire and its spacing take 3.28 um, and
the router's 30% reserve on those tracks left one wire in each 7.2 um gcell
column. A global route of 020's placed database with TopMetal1 tracks at
3.28 um and a 10% reserve, in a scratch run, went from 21 edges to 1 and left
no TopMetal1 edge. Run 021 took that and eight tracks between the lane's pins.
Its remaining edges were all horizontal, at the top of the clock channel, on
the line 15 um under the lanes along which every chain runs east to its last
stage. With the chains of each lane ending at 15, 35, 55 and 75 um in turn
(022), neither global route left an edge over capacity, and the detailed route
ended with no violation.

Run 022 cost cells and slack. The top held 19,981 placed cells without spares,
against release 1.3's 19,286, with 516 more slew and fanout buffers than 018,
and the reset's recovery path to ``request_lane[1]`` stages deep in the channel
reached -0.26 ns after detailed routing, repaired to +0.04 ns. Run 023 dropped
the widening and, after a review of the spare plan, put each spare flop on the
tree of its nearest register and counted the ports with the logic. The
clk_qtr tree then reached spares at the die's edges, its insertion rose from
2.894 to 3.187 ns at the slow corner, and hold repair added 1,217 buffers at the
clock tree stage against 34 in 018::

  flow: clock clk_qtr   slow    1345    3.149    3.187    3.279    0.129
  [INFO RSZ-0032] Inserted 1217 hold buffers.

Four edges came back. The spare flops went back to the clk_dev tree (024).
That top held 19,462 placed cells without spares, with its remaining two edges
on the 15 um line under lanes 1 and 2, but the spare check failed there: the
clock tree and repair had put cells in the north and east strips, where no
logic stood at stitching, up to 453 um from a group::

  spare spacing: FAIL kind inv: 6 logic cells over 280 um, up to 452.9 um
     452.9 um  (  3178.32,   1135.89)  clkbuf_2_1_0_clock_tap_2_out

Run 025 moved the chains' first depth to 35 um and let the top's groups cover
every 20 um of every row at 270 um. Both levels then pass the spare check
(lane 144.3 um of 150, top 268.1 um of 300), and the route ends with no
violation and +0.99 ns of slow setup slack, but two one-track edges stay at
the top of the clock channel under lane 1, and the top holds 20,143 placed
cells without spares, 3,043 of them hold buffers. The remaining edges and
the cell count are listed misses of release 2.0 (*Ugento-LSYNC release
notes*, Release 2.0). Sign-off takes a level's pending row only where it names
one of that level's checks, and the lock admits no other new row, so they are
not in ``signoff/pending``. Two variants were built
beside it in scratch folders: 025 with the 20 um wider clock channel and west
strip stopped at stitching, because covering the wider rows took 67 groups,
over the spares' area bound, and 025 with the groups for the logic alone
reached detailed routing with no edge over capacity but failed the spare check
at 605 um and held 19,589 cells without spares. The edge counts of these
builds move by one or two between builds that differ only in the spares'
places. Run 025's settings are those of release 2.0.

Not run: sign-off of any of these layouts, and the census of 019 to 021.
