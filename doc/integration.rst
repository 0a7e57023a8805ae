Ugento-LSYNC integration notes
==============================

Ugento-LSYNC is delivered as one hard block, ``lsync_top``, which takes four
JESD204B lanes from the PHY and hands aligned, filtered and corner-turned
samples to the beamformer. The digitizer ASIC contains four of these blocks.
The block of release 2.2 (180 MHz) measures 3,370.08 x 1,693.44 um and
contains its four lane partitions (``lsync_lane``, 694.08 x 1,035.72 um each);
the block of release 1.5 (200 MHz) measures 3,370.08 x 1,689.66 um, with lanes
of 693.12 x 1,031.94 um. The chip sees a single macro with one clock pin per
domain and one supply.

These notes cover what you need to place the block, time it, clock it, power
it and bring it up. The ports and registers are specified in *Ugento-LSYNC
interface*, and the floorplan, clocking and budgets in *Ugento-LSYNC
specification*. The README states whether the delivered views are signed off.

Views
-----

``make handoff`` writes the views of both levels from their routed databases
into ``build/handoff/lsync_top/`` and ``build/handoff/lsync_lane/``. Each
level must have been routed first. ``make lane-route`` routes the lane to
``build/lsync_lane/final.gds`` and ``make top-route`` the top of release
1.0.1 to ``build/lsync_top/final.gds``, and ``make signoff`` builds everything
in order. For chip integration you need the ``lsync_top`` files alone. Release
1.1 hands off the ECO'd top: ``make signoff-1.1`` writes its views from
``build/lsync_top_eco/``, and ``make handoff`` alone writes those of release
1.0.1 unless you give it ``HANDOFF_TOP_DIR=build/lsync_top_eco
HANDOFF_TOP_CONFIG=signoff/lsync_top_eco_sysref.toml``.

Release 2.2 at 180 MHz and release 1.5 in the 200 MHz grade are the releases
that ship. ``make signoff-2.2`` writes release 2.2's top views into
``build/r21/lsync_top_r22/handoff/``, and ``make signoff-1.5`` release 1.5's
into ``build/grade_200/r14/lsync_top_200_r15/handoff/``, with the same file
names and ports as every earlier release. Each keeps the lanes, outline and
pins of the release that it corrects, release 2.1 or 1.4, so only the top's
netlist, GDS, Liberty and parasitics change. Release 2.2 changes metal alone:
its base layers are release 2.1's, and one of its spare cells,
``spare_48_nor2``, is now in use. Release 1.5 adds 3 cells to release 1.4's top
and removes 2. Release 2.1's netlists and GDS, and so release 2.2's, hold the
spare cells (cells named ``spare_<group>_<part>``), which are tied off and drive
nothing unless a change has claimed them. Release 1.4's block is 3.78 um lower
than release 1.3's at 200 MHz, because its lanes are, so place releases 1.4 and
1.5 from their own LEF. Releases 2.1 and 1.4 wrote their views into
``build/r21/handoff/`` and ``build/grade_200/r14/handoff/`` (``make
signoff-2.1``, ``make signoff-1.4``), release 2.0 into ``build/r2/handoff/``
(``make signoff-2.0``) and release 1.3 at 200 MHz into
``build/grade_200/lsync_top_eco_port/handoff/`` (``make signoff-1.3-200``).

The 200 MHz grade of release 1.2 has the same ports, pins, outline and set of
views. ``make GRADE=200 handoff`` (or ``make signoff-1.2``) writes them into
``build/grade_200/handoff/``, with the same file names, because the cells are
still ``lsync_top`` and ``lsync_lane``. Its constraints carry the 5.0 ns
clk_dev period, and its Liberty views are timed for it. Use the views of one
grade only: the two grades' lanes are different layouts.

=====================================  =================================================================
File                                   Contents and use
=====================================  =================================================================
``lsync_top.gds``                      the whole block, the four routed lanes and all SRAMs merged in.
                                       Merge it into the chip GDS in place of the LEF abstract.
``lsync_top.lef``                      outline, signal and supply pins, and obstructions on every layer
                                       from Metal1 to TopMetal2 over the whole outline. Read it into the
                                       chip floorplan and router.
``lsync_top_<corner>.lib``             timing model at slow_1p08V_125C, typ_1p20V_25C and
                                       fast_1p32V_m40C, each written in a session with that corner
                                       alone. Use it for chip timing with the block as one cell.
``lsync_top.v``                        gate-level netlist with the scan chains stitched and the lanes as
                                       instances of ``lsync_lane``. Fill cells are left out.
``lsync_top.<corner>.spef``            extracted top-level wires at each corner, for timing the netlist
``lsync_top.<mode>.<corner>.sdc``      the block's constraints in each mode (func, shift) at each
                                       corner, with clocks, generated clocks, port budgets and every
                                       exception with its reason
=====================================  =================================================================

The lane's folder holds the same set for ``lsync_lane``. You need it only to
time the block flat. In that case read ``lsync_lane.v`` and ``lsync_top.v``,
link ``lsync_top``, and read the lane SPEF once for each instance with
``read_spef -path u_lane0`` to ``u_lane3``.

The parasitics come from OpenROAD's extractor with the kit's rules, as
sign-off extracts them. The rules hold one nominal model, so the slow SPEF
carries 12% more capacitance and the fast SPEF 12% less, the spread that
sign-off uses for its own parasitic corners. The kit has no SRAM view at
fast_1p32V_m40C, so every fast figure pairs the cells' fast_1p32V_m40C view
with the SRAMs' fast_1p32V_m55C view.

Constraints
~~~~~~~~~~~

The hand-off SDC files are written by ``make handoff`` from
``constraints/lsync_top.<mode>.sdc`` and ``constraints/lsync_common.sdc`` and
need no other file. They set ``clock_tree_built``, so every clock is
propagated, and they are meant for the routed netlist with its SPEF.

Port budgets count from the mean clock arrival at the block's registers. On
the routed block that arrival is represented at each corner by the register
clock pin nearest the mean there, the pin that sign-off picks, and the file of
that corner names it with ``-reference_pin``. Read the file of the corner that
you time, because the pins differ between corners.

For chip timing with the Liberty view, write the chip's own constraints for the
block's pins from *Ugento-LSYNC specification*, section Ports. The Liberty
views were written without the SDC's driving cells and case analysis, so one
view serves both modes and the chip's own cells drive the pins.

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads every view back. The LEF goes into the placer,
which must place the block exactly where it is put, and its pins must match the
netlist's ports one to one. The three Liberty views go into the timer, where
every port must have its pin and the clock-to-output times must fall from slow
through typical to fast. The netlist, SPEF and SDC of each mode go into the
timer at each corner, and the worst slack of every check type must agree with
the figures of ``signoff run <level> --only slack`` on the same layout within
5 ps. ``make handoff-check-bad`` shows each of these checks failing on a
damaged view.

==========  =====  ================  ===============  =============  ==============  ============
Level       Mode   Corner            Setup, sign-off  Setup, views   Hold, sign-off  Hold, views
==========  =====  ================  ===============  =============  ==============  ============
lsync_top   func   slow_1p08V_125C   0.4134           0.4134         0.3030          0.3030
lsync_top   func   typ_1p20V_25C     1.6571           1.6571         0.1669          0.1669
lsync_top   func   fast_1p32V_m40C   1.9071           1.9071         0.0777          0.0777
lsync_top   shift  slow_1p08V_125C   20.2499          20.2499        0.2966          0.2966
lsync_top   shift  typ_1p20V_25C     26.5066          26.5066        0.1514          0.1514
lsync_top   shift  fast_1p32V_m40C   27.3619          27.3619        0.0604          0.0604
lsync_lane  func   slow_1p08V_125C   0.4889           0.4889         0.1824          0.1824
lsync_lane  func   typ_1p20V_25C     1.8136           1.8136         0.1364          0.1364
lsync_lane  func   fast_1p32V_m40C   2.1659           2.1659         0.0620          0.0620
lsync_lane  shift  slow_1p08V_125C   17.7158          17.7158        0.1824          0.1824
lsync_lane  shift  typ_1p20V_25C     18.1451          18.1451        0.1294          0.1294
lsync_lane  shift  fast_1p32V_m40C   18.3944          18.3944        0.0620          0.0620
==========  =====  ================  ===============  =============  ==============  ============

Slack is in ns, setup including recovery and output budgets, hold including
removal and output budgets. The largest difference of any check type was
0.4 ps at the top and 0.4 ps in the lane, on the layouts of run 011, the
ECO'd top of release 1.1. The full
tables are
``build/handoff/check/<level>/agreement.txt``.

Placement and pins
------------------

The LEF obstructs every routing layer through TopMetal2 over the whole
outline, so chip nets cannot cross the block. Route to each pin from the edge on
which it stands. Positions are measured along the edge from the block's
lower left corner, as ``make handoff-check`` reads them from the LEF
(``build/handoff/check/lsync_top/pins.txt``).

===========================================  ======  ====================  ==================
Pins                                         Edge    Position (um)         Layers
===========================================  ======  ====================  ==================
lane0_data, lane0_k, lane0_err               north   674 to 683            Metal2, Metal4
lane1_data, lane1_k, lane1_err               north   1,388 to 1,397        Metal2, Metal4
lane2_data, lane2_k, lane2_err               north   2,102 to 2,111        Metal2, Metal4
lane3_data, lane3_k, lane3_err               north   2,816 to 2,824        Metal2, Metal4
bf_data, bf_start, bf_lane, bf_valid         south   1,485 to 1,885        Metal2, Metal4
clk_dev, clk_mgmt, scan_clk, rst_dev_n,      south   147 to 150            Metal2, Metal4
rst_mgmt_n, sysref, sync_n
reg_req, reg_write, reg_addr, reg_wdata,     west    151 to 573            Metal3
reg_ack, reg_rdata
scan_en, scan_mode, scan_in, scan_out        west    10 to 150             Metal3
VDD, VSS                                     over    straps across the     TopMetal2
                                                     whole block
===========================================  ======  ====================  ==================

Each lane's input pins stand above its own lane partition, lane 0 in the west.
The clock, reset, SYSREF and SYNC~ pins stand together on the south edge at
the southwest corner, beside the scan pins on the west edge. Place the PHY
north of the block and the clock source near its southwest corner, because
the budgets assume short lane wires and a clock entry there.

Clocks and insertion
--------------------

==========  =========  ===========================  ==============================================
Clock pin   Frequency  Relation                     Insertion inside the block
==========  =========  ===========================  ==============================================
clk_dev     180 MHz    reference                    5.1 ns at most to every functional sink
                                                    (4.7 ns planned)
clk_mgmt    50 MHz     asynchronous to clk_dev      no requirement
scan_clk    25 MHz     shift mode only              no requirement
==========  =========  ===========================  ==============================================

The block makes clk_half (90 MHz) and clk_qtr (45 MHz) from clk_dev with
clock gates inside it, and no divided clock leaves it. The dividers are
aligned by the first SYSREF edge after reset.

The budgets of the lane inputs, SYSREF, SYNC~ and the beamformer port count
from the mean arrival of clk_dev at the block's registers, which is the
arrival at the clk_dev pin plus the block's insertion. The insertion limit of
5.1 ns in *Ugento-LSYNC specification*, section Clock distribution, matches
the PHY's clock arrival. You must balance the chip's clk_dev tree so that the
PHY's launching registers see the edge when the block's registers do, that is
at the clk_dev pin arrival plus the block's mean insertion. The lane inputs
have only 0.3 ns of minimum input delay, so an early PHY clock shows first as
a hold miss at the lane input registers.

The insertion of each level is measured on its hand-off views by
``make handoff-check``. For every clock of each mode it is the arrival of the
rising edge at every sink, counted from the clock's source port, at each
corner on its own and without the constraints' 5% derates. The sinks are the
flop and SRAM clock pins and, at the top, the clk_dev pins of the four lanes.
Clock gates and lockup latches are not sinks. At the top the earliest clk_dev
sink is therefore a lane pin. A lane register sees the top's arrival at its
lane's clk_dev pin plus the lane's own insertion. That sum is a little
pessimistic, because the lane's figures count from the sg13g2_buf_8 that its
constraints put on the pin.

clk_half and clk_qtr are generated clocks, and their sinks count the path
from the clk_dev port to the gate once. The measurement checks this for every
generated clock: the arrival at the gate output must equal the arrival of
clk_dev at the gate input plus the gate's own delay, and the clock path of
every sink must start at the gate output. A divided clock declared as a clock
of its own at the gate would leave out the path to the gate, and
``make handoff-check-bad`` shows that the check rejects it.

``make handoff-table HANDOFF_RUN=<run>`` writes the tables below from the
figures of ``make handoff-check`` and names the databases that they come
from.

.. Generated by make handoff-table (flow/handoff_table.py) at commit a7026f1
   from the read-back of run 011; do not edit.
   Databases: lsync_lane build/lsync_lane/final.odb sha256 5ff24f28c1a7; lsync_top build/lsync_top_eco/final.odb sha256 7f941344e226.

These figures were measured on the routed databases of run 011.

==========  =====  ========  =====  ====================  ==================  ====================
Level       Mode   Clock     Sinks  slow_1p08V_125C (ns)  typ_1p20V_25C (ns)  fast_1p32V_m40C (ns)
==========  =====  ========  =====  ====================  ==================  ====================
lsync_lane  func   clk_dev   2089   0.900 to 1.005        0.559 to 0.627      0.366 to 0.412
lsync_lane  func   clk_half  84     0.886 to 1.006        0.560 to 0.639      0.374 to 0.429
lsync_lane  shift  scan_clk  2173   0.886 to 1.006        0.559 to 0.639      0.366 to 0.429
lsync_top   func   clk_dev   1234   1.888 to 2.916        1.203 to 1.850      0.822 to 1.259
lsync_top   func   clk_qtr   1316   2.833 to 2.966        1.783 to 1.873      1.192 to 1.254
lsync_top   func   clk_mgmt  92     2.836 to 2.885        1.811 to 1.841      1.240 to 1.258
lsync_top   shift  scan_clk  2642   2.010 to 3.088        1.280 to 1.950      0.874 to 1.311
==========  =====  ========  =====  ====================  ==================  ====================

Each generated clock counts from the clk_dev port through its gate:

========  ==========  ===============  ===============  ================  ==============
Clock     Level       Corner           Gate input (ns)  Gate output (ns)  Sinks (ns)
========  ==========  ===============  ===============  ================  ==============
clk_half  lsync_lane  slow_1p08V_125C  0.354            0.564             0.886 to 1.006
clk_half  lsync_lane  typ_1p20V_25C    0.222            0.357             0.560 to 0.639
clk_half  lsync_lane  fast_1p32V_m40C  0.148            0.240             0.374 to 0.429
clk_qtr   lsync_top   slow_1p08V_125C  1.435            1.654             2.833 to 2.966
clk_qtr   lsync_top   typ_1p20V_25C    0.905            1.046             1.783 to 1.873
clk_qtr   lsync_top   fast_1p32V_m40C  0.613            0.708             1.192 to 1.254
========  ==========  ===============  ===============  ================  ==============

.. End of the generated insertion table.

The flat clock report of run 011 (``make check-clocks`` on the ECO'd top,
kept as ``runs/011_clock_report.txt`` with the crossing skews at both corners)
gives clk_qtr 2.833 to 2.967 ns at slow_1p08V_125C and 1.193 to 1.253 ns at
fast_1p32V_m40C, within 1 ps of this table, since both read the same Liberty
(*Ugento-LSYNC specification*, section Timing). The largest functional
insertion, 2.967 ns at a clk_qtr register, leaves 2.13 ns to the 5.1 ns
limit.

The Liberty views carry the block's insertion as the clock tree delay of the
clk_dev and clk_mgmt pins, so chip timing with propagated clocks sees it
directly.

Power hook-up
-------------

The block has one supply, VDD at 1.2 V nominal, and one ground, VSS. There are
no power domains and no switches. The SRAM array supply is tied to VDD inside
the block.

Connect the chip grid to the block's TopMetal2 straps, which are the supply
pins of the LEF. The static IR-drop limit of 3% per rail is shared equally
between the block's two levels, because their drops add: 1.5% in each lane
from its TopMetal1 pins and 1.5% in the top grid from the TopMetal2 pins down
to the lane pins and the top's own cells. The block uses the whole 3% and
leaves none of it to the chip grid. The chip's drop up to the TopMetal2
straps is outside that budget, and you must count it in the chip's analysis.

The summed figures of the signed-off layouts, from ``make own-checks`` on the
sign-off databases of run 011, are 0.206% on VDD (0.098% in the lane and
0.108% in the top) and 0.199% on VSS, well inside the 3%. Sign-off feeds the
top at every TopMetal2 strap, so the chip grid must join the straps along
their length for these figures to hold.

Reset, SYSREF and bring-up
--------------------------

Every rule for the resets and SYSREF is given in *Ugento-LSYNC interface*:
what each reset does, also to a register access in flight, in section Resets,
and the edge detection, alignment and re-alignment in section SYSREF. The
link start that follows an alignment is described in section Link start.

Bring the block up in this order:

1. With scan_mode and scan_en low, start clk_dev and clk_mgmt and assert
   rst_dev_n and rst_mgmt_n. The clocks must run when the resets are released,
   because each reset is released through a two-stage synchronizer.
2. Release both resets, and configure the block through the register port.
3. Have the transmitter send /K/ on all lanes and start SYSREF. The first
   rising edge of SYSREF after a low sample aligns the block.
4. Wait for SYNC~ to rise, then confirm in the status registers that every
   enabled lane has reached the data phase and that no error is set.

A reset of the clk_dev family needs a new SYSREF edge before SYNC~ can rise,
so if your SYSREF is a single pulse you must issue it again after each
rst_dev_n. A reset of clk_mgmt alone leaves the data path running.

Registers
---------

The register map, with every field, its reset value and its access rule, is
in *Ugento-LSYNC interface*, section Registers. The handshake of the register
port is in section Register port.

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

Every sample is in time up to a link delay D of 54 + 4 ceil(d / 4) octets,
where d is the lane's cable delay, and late from D = 55 + 4 ceil(d / 4)
(*Ugento-LSYNC interface*, section Alignment events). Late samples show as LATE
in the lane's ERRORS register and are marked invalid.

Scan
----

The block is full scan with 20 chains on scan_in[19:0] and scan_out[19:0].
Bits 4 l to 4 l + 3 belong to lane l, and bits 16 to 19 to the top level. To
shift, drive scan_mode and scan_en high and clock scan_clk at 25 MHz or less.
The block then puts scan_clk on its clk_dev and clk_mgmt trees, holds all
clock gates open and keeps both resets inactive. Scan inputs and outputs are
timed with 10 ns of input and output delay against scan_clk.

``scan_out`` is gated by scan_mode and stays constant in ``func``. Capture
with scan_en low is not a signed-off mode, and the delivered SDC does not time
it. If your test program uses capture, you must time it in the chip.

Shifting leaves arbitrary state in the divider, the alignment flag and the
ping-pong control. After any shift, assert both resets and bring the block up
again from step 1.

Estimates
---------

The following figures rest on an abstract or on a stand-in view, and you
should treat them as estimates:

- Every slack of ``lsync_top``, its Liberty views and its insertion to the
  lanes' registers time each lane by the lane's Liberty view, not by its
  netlist. Only the project's flat timing (``make check-flat-timing``) and
  clock report (``make check-clocks``) read both levels whole.
- The lane views that the top reads are the layout flow's
  (``build/lsync_lane/lsync_lane_<corner>.lib``), whose extraction keeps the
  placement estimate of the via resistance and one capacitance model for
  every corner. Read by ``flow/handoff_liberty_check.tcl`` beside the
  hand-off lane views, their latest clock-to-output at the slow corner is
  2.171 ns against 2.258 ns, so the top's setup on paths out of the lanes is
  up to about 90 ps optimistic.
- Every fast-corner figure uses the SRAMs' fast_1p32V_m55C view in place of a
  view at -40 C, which the kit does not have. The SRAM input hold at fast is
  the figure this affects most.
- The slow and fast SPEF scale one nominal extraction by 12% in capacitance.
  They are not extracted from corner models of the metal stack.
