Ugento-LSYNC integration notes
==============================

Ugento-LSYNC is delivered as one hard block, ``lsync_top``, which takes four
JESD204B lanes from the PHY and hands aligned, filtered and corner-turned
samples to the beamformer. The digitizer ASIC contains four of these blocks.
Each block is planned at about 3,300 x 1,600 um and contains its four lane
partitions, so the chip sees a single macro with one clock pin per domain and
one supply.

These notes cover what you need to place the block, clock it, power it, bring
it up and test it. The ports and registers are specified edge by edge in
*Ugento-LSYNC interface*, and the floorplan and budgets in *Ugento-LSYNC
specification*.

Views
-----

The Makefile builds all views from a clean checkout of the project.

===============  ====================================================================
View             Contents
===============  ====================================================================
GDS              the whole block with the four lanes merged in
LEF              outline, pins, and obstructions on every layer through TopMetal2
Liberty          timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
Verilog netlist  gate-level netlist with the scan chains stitched
SPEF             extracted parasitics, one file per corner
SDC              constraints for ``func`` and for ``shift``
===============  ====================================================================

The kit has no SRAM view at fast_1p32V_m40C, so the fast views use the SRAMs'
fast_1p32V_m55C data. Figures that rest on an abstract or typical-only SRAM
model are marked as estimates in the run records. The README states whether
the delivered views are signed off.

Placement and pins
------------------

The block uses all routing layers through TopMetal2, so chip nets cannot
cross it. Route to each pin from the edge on which it stands.

=========================  =============================================================
Edge                       Pins
=========================  =============================================================
north                      laneN_data, laneN_k and laneN_err, each group above its lane
                           (lane 0 in the west)
south, middle              bf_data, bf_start, bf_lane and bf_valid
west, below the lane row   register port
southwest corner           clk_dev, clk_mgmt, scan_clk, rst_dev_n, rst_mgmt_n, sysref,
                           sync_n, scan_en, scan_mode, scan_in and scan_out
=========================  =============================================================

The budgets assume short lane wires and a clock entry at the southwest corner.
Place the PHY north of the block and the clock source near that corner.

Clocks and insertion
--------------------

==========  =========  ===========================  ======================================
Clock pin   Frequency  Relation                     Insertion inside the block
==========  =========  ===========================  ======================================
clk_dev     180 MHz    reference                    5.1 ns at most to every functional
                                                    sink (4.7 ns planned)
clk_mgmt    50 MHz     asynchronous to clk_dev      no requirement
scan_clk    25 MHz     shift mode only              no requirement
==========  =========  ===========================  ======================================

The block makes clk_half (90 MHz) and clk_qtr (45 MHz) from clk_dev with
clock gates inside it, and no divided clock leaves it. The dividers are aligned by
the first SYSREF edge after reset.

The budgets of the lane inputs, SYSREF, SYNC~ and the beamformer port count
from the mean arrival of clk_dev at the block's registers, which is the arrival
at the clk_dev pin plus the block's insertion. The insertion limit of 5.1 ns
matches the PHY's clock arrival. You must balance the chip's clk_dev tree so
that the PHY's launching registers and the block's registers see the same
clock edge, because the lane inputs have only 0.3 ns of minimum input delay.
The Liberty views carry the block's insertion, so chip timing sees it
directly.

Power hook-up
-------------

The block has one supply, VDD at 1.2 V nominal, and one ground, VSS. There are
no power domains and no switches. The SRAM array supply is tied to VDD inside
the block.

Connect the chip grid to the block's TopMetal2 straps. The static IR-drop limit
of 3% per rail is counted inside the block from those straps down to the
cells and SRAMs. The chip's drop up to the straps is outside that budget, and
you must count it in the chip's analysis.

Reset and bring-up
------------------

Bring the block up in this order:

1. With scan_mode and scan_en low, start clk_dev and clk_mgmt and assert
   rst_dev_n and rst_mgmt_n. The clocks must run when the resets are released,
   because each reset is released through a two-stage synchronizer.
2. Release both resets. SYNC~ stays low and the beamformer port stays at 0.
3. Configure the block through the register port: LANE_ENABLE in CONTROL, and
   for each lane its CABLE_DELAY, its TIME_PRESET and its coefficients in
   COEF_SHADOWk followed by a write to COEF_COMMIT. The new set is active once
   COEF_COMMIT reads 0 again.
4. Have the transmitter send /K/ on all lanes and start SYSREF. The first
   rising edge of SYSREF that follows a low sample aligns the divider and the
   multiframe counters, and STATUS shows ALIGNED.
5. When all enabled lanes have finished code-group sync, SYNC~ rises just
   after a receive multiframe boundary. The transmitter starts ILAS at its
   next multiframe boundary, and data follows four multiframes later.
6. Confirm that STATUS shows SYNC, that each enabled lane's STATUS shows DATA,
   and that the ERRORS registers are clear.

The first blocks after an alignment leave with ``bf_valid`` low, because they
begin before the data phase. ``bf_valid`` rises for a lane with the first block
whose 256 words are all valid.

Re-alignment
~~~~~~~~~~~~

Later SYSREF edges are only checked, and an edge out of phase sets
SYSREF_PHASE in ERRORS. To align the block again, write 1 to SYSREF_ARM. The
next SYSREF edge then restarts the multiframe count, the sample time and the
corner turn, and takes the link down whether or not the phase moves. The link
starts again from step 5, and ``out_valid`` stays low until data of the new
ILAS is released.

Resets in operation
~~~~~~~~~~~~~~~~~~~

A reset of clk_mgmt alone leaves the data path running. A reset of the clk_dev
family stops the link and returns all registers to their reset values, so you
must configure the block again, and it needs a new SYSREF edge before SYNC~
can rise. If your SYSREF is a single pulse, you must issue it again after
each rst_dev_n. What each reset does to a register access in flight is given
in *Ugento-LSYNC interface*, section Resets.

Transmitter requirements
------------------------

The transmitter and the PHY must meet the following. Each item is defined
exactly in *Ugento-LSYNC interface*, section Link and framing.

=======================  ==================================================================
Item                     Requirement
=======================  ==================================================================
link parameters          L=1, M=1, F=1, K=32, N=N'=8, S=1, CS=0, CF=0, HD=0, scrambled,
                         JESD204B subclass 1, with the ILAS configuration that the
                         interface specification lists
multiframe alignment     the transmitter's multiframe counter aligned to the same SYSREF
                         edge as the block, so that at zero link delay octets 0 and 1 of
                         multiframe j reach the lane input register at edge B_j
SYSREF at the block pin  input delay of 3.0 ns max and 0.4 ns min against clk_dev
SYSREF period            a multiple of 16 clk_dev cycles (88.9 ns) if SYSREF is periodic
link delay               at most 22 clk_dev cycles (44 octets) from a transmit boundary to
                         the lane input register, PHY and lane skew included
SYNC~ at the block pin   output delay of 2.8 ns against clk_dev
response to SYNC~ high   ``sync_n`` seen within 15 cycles, then ILAS from the next
                         transmit multiframe boundary
response to SYNC~ low    back to /K/ within 15 cycles
scrambler history        the last 15 sent bits, ILAS included
=======================  ==================================================================

A link delay past 22 cycles shows as LATE in the lane's ERRORS register, and
the late samples are marked invalid.

Scan
----

The block is full scan with 20 chains on scan_in[19:0] and scan_out[19:0].
Bits 4 l to 4 l + 3 belong to lane l, and bits 16 to 19 to the top
level. To shift, drive scan_mode and scan_en high and clock scan_clk at
25 MHz or less. The block then puts scan_clk on its clk_dev and clk_mgmt
trees, holds all clock gates open and keeps both resets inactive. Scan inputs
and outputs are timed with 10 ns of input and output delay against scan_clk.

``scan_out`` is gated by scan_mode and stays constant in ``func``. Capture
with scan_en low is not a signed-off mode, and the delivered SDC does not time
it. If your test program uses capture, you must time it in the chip.

Shifting leaves arbitrary state in the divider, the alignment flag and the
ping-pong control. After any shift, assert both resets and bring the block up
again from step 1.
