001: lane trial placement
=========================

The lane was synthesized from the complete RTL at TAPS = 8 and taken through
floorplan, SRAM placement, power grid, scan flop swap, global placement, scan
stitching and detailed placement at the specification's clock (clk_dev 5.555 ns),
with 3% setup uncertainty and 5% OCV, on the flow at commit a432892.

Cell count and TAPS
-------------------

============================  =========================================
Item                          Value
============================  =========================================
synthesized cells             14,192 (520 buffers, 2,171 flops)
placed cells                  16,702 (2,268 buffers, 2,171 scan flops,
                              256 tie cells, 1 lockup latch)
cell area, placed             284,594 um2, plus the SRAM's 96,267 um2
core                          678.24 x 1,020.60 um (2:3)
utilization                   51.8% at the floorplan, 55.0% placed
============================  =========================================

The specification's planned size is about 17,000 cells per lane as placed, with
6 to 10 taps per phase accepted. At 8 taps the placed lane has 16,702 cells,
1.7% under the plan. One more tap adds two multipliers and an adder level to
each phase (about 1,000 cells), which would overshoot by more, so TAPS stays at
8.

Timing
------

Placed timing at the slow corner with ideal clocks:

==================  ========  ======  ==============================================
Group               WNS (ns)  TNS     Worst path
==================  ========  ======  ==============================================
clk_dev             +0.586    0       u_pack/time_borrow to u_pack/out_time[47]
clk_half            +1.767    0       scan_lockup_0/Q to u_dbuf/read_address_pin[3]
recovery            +1.207    0       rst_n to u_fir/coefficient[2][3]/RESET_B
==================  ========  ======  ==============================================

The SRAM read into the register at its pins has 4.50 ns of slack on clk_half.

Global route was tried in a scratch session and is not part of this run.
Against the capacity left by the layer adjustments of 0.65, 0.5 and 0.15 it
showed 2,709 tracks over, beside the SRAM's pin channel and in the middle of
the south edge. Metal2 and Metal4 carry the demand and Metal5 is about 10%
used. This is the first item for the routing run.

Checks
------

The floorplan check (``scripts/check_floorplan.py``) passes on the stitched
DEF. It was seen to fail on a copy whose SRAM is not turned. The stitched
netlist is proved equal to the RTL, and sign-off's early run passes its lock,
sdc, constrained and exceptions checks. Hold, shift mode and propagated clocks
were not measured in this run.

.. image:: img/001_lane_place.png
   :width: 300
