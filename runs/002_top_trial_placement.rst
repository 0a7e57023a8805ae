002: top trial placement
========================

The top was synthesized with the four lanes as blocks (views written from the
placed lane of run 001) and placed on its designed floorplan: four lanes along
the north edge, the clock channel under them and the eight corner-turn SRAMs in
four columns of two, set A in R0 facing down into the bank channel and set B in
MX facing up. The flow is at commit 2f4a93f. The top's func constraints missed
a delay on the sixteen lane scan outputs, so this run read a copy with it
added. The committed constraints now hold those outputs at 0 in func, where
every chain end is gated by scan_mode.

==========================  ======================================
Item                        Value
==========================  ======================================
top cells, synthesized      6,843 (2,614 flops)
top cells, placed           14,329
die                         3,300.00 x 1,557.36 um (5.14 mm2)
lane channels               20.16 um (the limit is 30 um)
clock channel               40.00 um
bank channel                70.00 um
==========================  ======================================

The placed count is high because of 4,396 buffers from timing-driven placement,
1,648 tie cells on SRAM pins, 889 slew buffers, 460 scan-enable buffers, 233
port buffers and 61 hold buffers. The top's own logic is under the plan's
10,000 cells, because the register bank and corner-turn control came out
smaller than estimated.

==========  ========  ======  =============================================
Clock       WNS (ns)  TNS     Worst path
==========  ========  ======  =============================================
clk_dev     +1.539    0       u_clocks/rst_pipe[2][1] to u_lane1/rst_n
clk_qtr     +1.927    0       u_sysref/ct_start to u_ct_write/block_time[163]
clk_mgmt    +6.696    0       reg_req to u_reg_port/held_addr[7]
==========  ========  ======  =============================================

Hold at the SRAM inputs reads -0.70 ns before any hold repair.

Weaknesses seen
---------------

- The pipelines from the south-west corner to the lanes are not spread. Lane
  3's control inputs take one hop of about 2.3 mm before their stages, which
  breaks the rule of a register at least every millimetre although timing
  passes with ideal clocks. The routing run places the stages by distance.
- The register bank (about 400 flops) does not fit the 70 um west strip and
  stands in the western half of the south strip.
- The placer's density gives an uneven spread inside the lanes and a crowd of
  cells in the south-west corner of the top.

.. image:: img/002_top_place.png
   :width: 600
