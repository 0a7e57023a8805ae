Ugento-LSYNC specification
==========================

Ugento-LSYNC receives four JESD204B subclass 1 lanes, each carrying one 8-bit
converter at 360 MS/s, and lines them up on a common multiframe boundary. It
removes the fractional delay that remains on each lane with a short FIR filter
and corner-turns the result into 2,048-sample blocks, which leave lane by lane
on a 64-bit beamformer port. The block is one of four in the digitizer ASIC of
a radio-astronomy phased array.

The block is built in IHP SG13G2 at 180 MHz as one hardened lane partition,
``lsync_lane``, which is placed four times (``u_lane0`` to ``u_lane3``, west to
east) under the top level ``lsync_top``. As placed it contains about 78,000
cells and 12 SRAMs. The names of levels, instances, clocks, modes and ports in
this document are used unchanged in the RTL, the constraints, the flow and the
sign-off configuration.

What you see at the ports and registers, edge by edge, is specified in
*Ugento-LSYNC interface*. Where the two documents differ, the interface
document is right. This document gives the structure behind it, with the
derived sizes, budgets and margins.

Link parameters
---------------

Each lane carries one converter with one octet a frame and 32 frames a
multiframe (L=1, M=1, F=1, K=32, N=N'=8, S=1), scrambled, subclass 1. The PHY
sits outside the block and delivers two 8b/10b-decoded octets per clk_dev
cycle, with a K flag and a code-error flag for each octet. A multiframe is
therefore 32 octets, 16 clk_dev cycles or 88.9 ns, and each lane carries two
samples per clk_dev cycle.

Code-group sync, the four ILAS multiframes, character replacement and the
local multiframe counter work as described in "JESD204 interface in theory and
practice" (sections on the CGS phase, the ILAS phase and the data phase with
character replacement).

Clocks, modes and resets
------------------------

=========  ==============================  ===========  =======  ==============================================
Clock      Source                          Period (ns)  MHz      Sinks
=========  ==============================  ===========  =======  ==============================================
clk_dev    port, southwest corner          5.555        180      all logic not listed below
clk_half   clock gate at the root of       11.11        90       the lane's delay-buffer SRAM and the registers
           each lane's tree                                      on its pins
clk_qtr    clock gate in the middle of     22.22        45       corner-turn SRAMs, landing, rotation, bank and
           the top's clock channel                               read registers
clk_mgmt   port, southwest corner          20.0         50       clk_mgmt side of the register port
scan_clk   port, southwest corner          40.0         25       every flip-flop, in shift mode only
=========  ==============================  ===========  =======  ==============================================

clk_dev, clk_half and clk_qtr make up the clk_dev family. They are
synchronous with aligned rising edges, and the paths between them are timed as
ordinary synchronous paths, with no exception and no resynchronizing stage. clk_mgmt is
asynchronous to the family.

Divider and clock gates
~~~~~~~~~~~~~~~~~~~~~~~

The divider is a two-bit phase counter at the top, clocked by clk_dev. Each
divided clock is clk_dev with pulses removed by a clock gate whose enable
comes from the phase. Its rising edges coincide with clk_dev edges, its high
time is half a clk_dev period, and it leaves the gate on the clk_dev tree. In
the constraints each divided clock is a generated clock on the output of its
gate (``-edges {1 2 5}`` for clk_half, ``-edges {1 2 9}`` for clk_qtr).

Lanes receive the phase as ``div_phase`` and never a divided clock. Every port
of ``lsync_lane`` is timed on clk_dev, so the lane's timing views have one
clock pin.

The divider and the clock gates follow these rules:

- The first SYSREF edge after reset sets the phase, so that the phase of both
  divided clocks against the multiframe is the same at each bring-up.
- Both gates stay closed from reset until that first alignment.
- A later load of the phase may lengthen a divided period but must never
  shorten it. The gates stay closed from the load until a whole divided period
  has passed since the last pulse, so no divided clock has two rising edges
  closer than its own period. The edges are listed in *Ugento-LSYNC
  interface*, section SYSREF.
- Clock gates in the RTL are instances of the ``clock_gate`` wrapper
  (sg13g2_slgcp_1), and gates added by synthesis use the same cell. In shift
  mode the test enable holds each gate open.
- No logic other than the two root multiplexers and the clock gates stands in
  a clock path.

Modes
~~~~~

There are two modes. In ``func``, scan_mode and scan_en are 0. In ``shift``,
both are 1. The two root multiplexers (``clock_mux``) at the southwest corner
then put scan_clk on the clk_dev and clk_mgmt trees, all clock gates are held
open so that the dividers are bypassed, and both resets are held inactive.
No capture mode is signed off.

Resets
~~~~~~

There are two resets. Each is asserted asynchronously and released through a
two-stage synchronizer (``reset_sync``) in its own domain.

- rst_dev_n resets the clk_dev family. It reaches each lane as the registered
  input ``rst_n``.
- rst_mgmt_n resets only the clk_mgmt side of the register port. The data
  path keeps running.

The outcome of each reset alone, also in the middle of a register access, is
tabulated in *Ugento-LSYNC interface*, section Resets. Three rules in the
register port give that outcome. The held address, data, direction and read data have no
reset and load only while the port is idle. After either reset no request is
taken until the handshake is idle on both sides. The reset state of clk_dev is
synchronized into clk_mgmt, and while it is active the internal request is
withdrawn and the held access kept, to be issued again once the reset ends.

The SYSREF edge detector takes a rising edge only after it has sampled SYSREF
low since reset. A SYSREF that is already high when reset ends is therefore
not taken for an edge.

Link start and multiframe labels
--------------------------------

The link carries no multiframe number, so each lane must infer which transmit
multiframe its data belongs to. The block does this with the rule that a
JESD204B transmitter starts ILAS at the first of its multiframe boundaries
after it sees SYNC~ high.

``sync_out`` holds SYNC~ low while the clk_dev family is in reset, until the
first SYSREF has aligned the divider and the multiframe counters of all lanes,
and
while any enabled lane requests sync. When all three have cleared, SYNC~ rises
just after a receive multiframe boundary n. A transmitter that sees SYNC~
within 15 cycles starts ILAS at transmit boundary n+1, and each lane labels
the first /R/ that it then receives as the start of multiframe n+1, whatever
its link delay. Each lane receives the block's SYNC~ as ``link_sync_n``, so it
knows n, and it returns to code-group sync whenever SYNC~ falls, also when
another lane caused the fall.

Each lane's multiframe counter loads the fixed depth of the SYSREF capture
pipeline on ``sysref_pulse``. The receive boundaries therefore coincide with
the transmit boundaries that the same SYSREF edge sets.

Three further rules keep the labels unambiguous:

- SYNC~ stays low for at least 32 cycles after each fall, and each lane
  ignores its input for 40 cycles after it sees the fall. The 40 cycles cover
  the transmitter's 15-cycle response and the 22-cycle link delay, so no
  character sent before the transmitter saw the fall is counted.
- A failed ILAS check, or two misplaced /A/ or /F/ characters with no correct
  /A/ between them, returns the lane to code-group sync. SYNC~ falls, and the
  whole link starts again.
- Every aligning SYSREF edge takes the link down, whether or not the phase
  moves, because it restarts the receive count. ``out_valid`` stays low until
  data of the new ILAS is released.

The total link delay from a transmit boundary to the lane's input register,
PHY included, must stay within 22 cycles (44 octets). This window covers a
lane skew of up to one multiframe. A sample that reaches the delay buffer
after its read time is marked late and invalid instead of returning data
1,024 samples old.

Lane partition
--------------

================  ================  ==========================================================
Unit              Clock             Function
================  ================  ==========================================================
``lane_rx``       clk_dev           input registers, code-group sync with its sync request,
                                    octet alignment from the /R/ position
``lane_ilas``     clk_dev           checks of the four ILAS multiframes and their 14
                                    configuration octets, capture of the octets for the
                                    registers
``lane_deframe``  clk_dev           restores /A/ (0x7C) and /F/ (0xFC), descrambles
                                    1 + x^14 + x^15 on two octets a cycle, checks /A/
                                    positions in the data phase
``lane_lmfc``     clk_dev           local multiframe counter (16 cycles) loaded on
                                    ``sysref_pulse``, 48-bit sample-time counter
``lane_dbuf``     clk_dev,          2:1 write gearbox, SRAM, read pointer, 2:1 read gearbox
                  clk_half          with sample select for the cable delay
``lane_fir``      clk_dev           TAPS-tap FIR on two samples a cycle, double-buffered
                                    coefficients
``lane_pack``     clk_dev           rounds and saturates to 8 bits, packs eight samples into
                                    a 64-bit word every fourth cycle
``lane_regs``     clk_dev           lane configuration and status on the configuration bus
================  ================  ==========================================================

Delay buffer
~~~~~~~~~~~~

The delay buffer is a circular buffer of 1,024 samples (256 words of four
samples) in one ``sram_2p_256x32`` on clk_half. A sample is written at the
address that its transmit sample time gives, which is known from its
multiframe and its place in it after ILAS. It is read when the lane's receive
multiframe counter says so. Each lane reads multiframe m at receive boundary
m+2 plus its programmed cable delay, so the lanes line up and the latency does
not depend on link delay or reset phase.

The cable delay d ranges from 0 to 959 samples. A sample is read 64 + d
samples after its sample time and is overwritten 1,024 samples after it,
so d can be at most 1,024 - 64 - 1 = 959.

Lateness is decided for a whole SRAM word of four samples. A word is written
on the clk_half edge after its fourth sample arrives, and it is read once, on
the clk_half edge that the read pointer gives. The read pointer moves one word
at a time, so a cable delay that is not a multiple of four reads each word on
the same edge as the next multiple of four. A word that the write port has not
reached when it is read is late, and all four of its samples are released as
invalid with LATE set. *Ugento-LSYNC interface*, section Alignment events,
gives the edge after which a group of four becomes late, and the link delays
that follow from it.

The write gearbox (clk_dev to clk_half) and the read gearbox (clk_half to
clk_dev) are the lane's 2:1 transfers. The sample select for a cable delay that
is not a multiple of four stands before the clk_dev capture register and is at
most four gates deep.

Filter and packer
~~~~~~~~~~~~~~~~~

TAPS, the number of taps per phase, is a constant of ``lsync_pkg`` because the
top instantiates the lane with no parameter override. It is 8, and values from
6 to 10 are accepted. The filter runs 2 x TAPS multiply-accumulates per cycle.
Coefficients are 10-bit signed and samples 8-bit signed. The accumulator keeps
full precision (21 bits at TAPS = 8) before it rounds half away from zero and
saturates. A commit copies the shadow coefficients into the active set at a
receive multiframe boundary, so a released multiframe never mixes two sets.
An output sample carries the sample time of its newest input.

The lane's 4:1 transfer is its output word. ``lane_pack`` updates ``out_data``
on the clk_dev cycle that the divider phase marks, and the top captures it on
the next clk_qtr edge, one clk_dev period later.

The sample time of a sample is its count since the aligning SYSREF, in
transmit time. ``out_time`` carries the sample time of the first sample of the
word on which ``out_first`` is set, which is the first word of each released
multiframe. It stays exact for any cable delay, and the top records it for
each block. The 48-bit count wraps after about 9 days, and each alignment
restarts it.

Top level
---------

==================  ==================  ==================================================
Unit                Clock               Function
==================  ==================  ==================================================
``top_clocks``      clk_dev             scan clock multiplexers, reset synchronizers, divider
                                        phase counter, clk_qtr clock gate, phase pipeline to
                                        the lanes
``sysref_capture``  clk_dev             SYSREF input register, edge detection, alignment of
                                        the divider and of the lanes' multiframe counters,
                                        check of later edges, ``sysref_pulse`` pipeline to
                                        the lanes
``reg_port``        clk_mgmt, clk_dev   request/acknowledge port, four-phase handshake
                                        synchronized each way, held address and data
``reg_bank``        clk_dev             global registers, pipelined lane configuration bus,
                                        read multiplexer
``sync_out``        clk_dev             SYNC~ and its copy ``link_sync_n`` to the lanes
``ct_write``        clk_qtr             landing registers under each lane, lane rotation,
                                        bank write registers, ping-pong set control, block
                                        counter, block sample times, valid bits
``ct_read``         clk_qtr, clk_dev    four bank reads per clk_qtr cycle, de-rotation into
                                        a 256-bit read register, 4:1 serializer to the
                                        64-bit beamformer register
==================  ==================  ==================================================

Corner turn
~~~~~~~~~~~

The corner turn holds two sets (A and B) of four banks, each an
``sram_1p_256x64``. One set fills while the other drains, and they swap every
256 clk_qtr cycles, which is one block of 256 words per lane. A set starts to
drain only after its last write has reached the macros, so the drain lags the
fill by the depth of the write pipeline.

In fill cycle w (0 to 255), lane l writes its word w to bank (l + w) mod 4 at
address 64 l + floor(w / 4). The four lanes therefore write four different
banks in each cycle. In the drain, the words 4q to 4q+3 of lane l lie in four
different banks at the same address, so lane l is read four words per clk_qtr
cycle. They are de-rotated into the 256-bit read register and sent as four
64-bit words on four clk_dev cycles, with ``bf_start`` on the first word of
the lane's part and ``bf_lane`` naming the lane. The 4:1 transfer from the
read register (clk_qtr) to ``bf_data`` (clk_dev) has one clk_dev period and a
two-bit word select.

One valid bit per lane and block is set at the start of the fill and cleared by
any word of that lane that is written without ``out_valid`` or while the lane
is disabled (``LANE_ENABLE``). It drives ``bf_valid`` for the
lane's part, and ``bf_data`` is 0 while ``bf_valid`` is low.

Memories
--------

====================  ===============================  =====  =================  ========  ===========================
Wrapper               Macro                            Count  Size (um)          Clock     Use
====================  ===============================  =====  =================  ========  ===========================
``sram_2p_256x32``    RM_IHPSG13_2P_256x32_c2_bm_bist  4      702.83 x 136.97    clk_half  delay buffer, one per lane,
                                                                                           port A writes, port B reads
``sram_1p_256x64``    RM_IHPSG13_1P_256x64_c2_bm_bist  8      784.48 x 118.78    clk_qtr   corner turn, two sets of
                                                                                           four banks at the top
====================  ===============================  =====  =================  ========  ===========================

The wrappers tie A_DLY and B_DLY to 1, the BIST inputs to 0 and the bit masks
to all ones. Every signal pin of a macro is on its bottom edge, on Metal2, and
the supply pins are Metal4 stripes across the macro. The data bits of both
ports are interleaved over the whole width, and address, clock and enables
stand in the middle.

At the slow corner the kit gives read data 5.25 to 5.57 ns after the clock for
the delay-buffer macro and 5.15 to 5.46 ns for the corner-turn macro. The
inputs need up to 1.38 ns of hold at slow clock slews (0.64 ns at the fast
corner). For this reason read data goes straight into a register at the pins,
the clock slew at the macro pins is kept low, and the inputs get hold padding.

The kit has no SRAM view at fast_1p32V_m40C. The fast corner pairs the cells'
fast_1p32V_m40C view with the SRAMs' fast_1p32V_m55C view.

Ports
-----

Top level
~~~~~~~~~

==================  ==================================================  ================  =======================================
Interface           Ports                                               Edge              Timing in ``func``
==================  ==================================================  ================  =======================================
clocks              clk_dev, clk_mgmt, scan_clk                         southwest corner
resets              rst_dev_n, rst_mgmt_n                               southwest corner  asynchronous
lane N (0 to 3)     laneN_data[15:0], laneN_k[1:0], laneN_err[1:0]      north, above      clk_dev, input 2.5 ns max, 0.3 ns min
                                                                        ``u_laneN``
SYSREF              sysref                                              southwest corner  clk_dev, input 3.0 ns max, 0.4 ns min
SYNC~               sync_n                                              southwest corner  clk_dev, output 2.8 ns
beamformer          bf_data[63:0], bf_start, bf_lane[1:0], bf_valid     south, middle     clk_dev, output 2.5 ns
register port       reg_req, reg_write, reg_addr[15:0],                 west, below the   clk_mgmt, input and output 10 ns
                    reg_wdata[31:0], reg_ack, reg_rdata[31:0]           lane row
test                scan_en, scan_mode, scan_in[19:0], scan_out[19:0]   southwest corner  constant in ``func``
==================  ==================================================  ================  =======================================

In ``shift`` all ports are timed against scan_clk with 10 ns of input and
output delay. Data ports are driven by sg13g2_buf_4 and clock ports by
sg13g2_buf_8, and outputs see 20 fF. Port budgets count from the mean
clock arrival at the registers. ``scan_out`` is gated by scan_mode, so it is
constant in ``func``.

The top has 280 pins: 80 on the north edge (20 above each lane), 68 on the
south edge, 83 on the west edge and 49 in the southwest corner.

Lane partition
~~~~~~~~~~~~~~

All inputs of ``lsync_lane`` other than the lane input come from registers of
the top placed just south of the lane, and all outputs go to such registers. The lane's budgets are therefore set by short top-level wires.

==================  ================================================  =============  ===========  ===========
Interface           Ports                                             Edge           Max (ns)     Min (ns)
==================  ================================================  =============  ===========  ===========
lane input          rx_data[15:0], rx_k[1:0], rx_err[1:0]             north          2.8 input    0.3 input
clock and control   clk_dev, rst_n, div_phase[1:0], sysref_pulse,     south, middle  1.5 input    0.0 input
                    link_sync_n
configuration bus   cfg_valid, cfg_write, cfg_addr[7:0],              south          1.5 input    0.0 input
                    cfg_wdata[31:0]
configuration bus   cfg_rvalid, cfg_rdata[31:0]                       south          2.0 output   0.0 output
output              out_valid, out_first, out_data[63:0],             south          2.0 output   0.0 output
                    out_time[47:0], sync_req
test                scan_en, scan_mode, scan_in[3:0], scan_out[3:0]   south          10 in shift  0.0
==================  ================================================  =============  ===========  ===========

All budgets are against clk_dev, except that in ``shift`` all ports are timed
with 10 ns against scan_clk, which then arrives on the clk_dev pin. The budgets
are made up as follows (slow corner):

=====================  =====  ===================================================================
Budget                 ns     Derivation
=====================  =====  ===================================================================
rx inputs, max         2.8    the top's 2.5 ns input delay plus 0.3 ns for the buffer and wire from
                              the top's north pin to the lane pin just below it
rx inputs, min         0.3    the top's minimum, with no credit for the wire
control inputs, max    1.5    about 0.6 ns clock to output of the top register, about 0.5 ns of
                              buffer and wire, and 0.4 ns for the top register clocked late
control inputs, min    0.0    no credit for clock to output or wire, so hold is met inside the lane
outputs, max           2.0    about 1.2 ns of wire and buffering to the top registers, about 0.4 ns
                              of setup, and 0.4 ns for the top register clocked early
outputs, min           0.0    the top register's hold is met by the lane's clock to output
=====================  =====  ===================================================================

The 0.4 ns skew allowance is the 0.1 ns spread between lane clock pins plus
the 0.3 ns skew inside a lane.

Flat timing of run 008 at the slow corner shows where the budgets stand once
both levels are routed. The top's registers are clocked from the H-tree taps,
0.27 to 0.38 ns from the lane registers' arrival, inside the 0.4 ns allowed
for.

=====================================  ============  =====================================================
Path (worst of its kind)               Budget (ns)   Measured (ns)
=====================================  ============  =====================================================
lane 1 ``out_data`` to ``land_data``   2.0 output    1.23: the top register 0.35 early, 0.53 of wire and
                                                     two repeaters over about 330 um, 0.35 of setup;
                                                     3.048 slack against clk_qtr
lane 1 ``out_time`` to ``first_time``  2.0 output    1.73: the top register 0.38 early, 1.03 of wire, two
                                                     repeaters and the hold multiplexer, 0.33 of setup;
                                                     2.481 slack
``request_lane`` to lane 3             1.5 input     0.75 at the lane pin: the top register 0.27 late and
``cfg_wdata``                                        0.48 clock to output; 3.975 slack
=====================================  ============  =====================================================

Run 004 missed the ``out_time`` path by 0.390 ns, because its landing
registers stood far from the lane's pins. With the landing registers under
each lane, the lane's budgets hold as planned and were not changed.

The lane has 226 pins: 20 on the north edge and 206 on the south edge (6 of
clock and control, 75 of the configuration bus, 115 of output and 10 of test).
The 64 data outputs and ``out_valid`` stand evenly spread along the whole south
edge, about 10 um apart on Metal4, because at the top each of them runs
straight down across the corner-turn SRAMs on a TopMetal1 track of its own.
The other south pins are placed by the pin placer on Metal2 and Metal4 at a
0.48 um pitch, with the clock and control pins in a 23 um window in the middle
of the 693.60 um edge.

Floorplan
---------

Lane
~~~~

The lane outline follows from 52% utilization, with the SRAM counted as
placed area, and a 2:3 (width to height) outline:

===================================================  ==============
Item                                                 Value
===================================================  ==============
standard cells, 17,000 at about 18.5 um2             314,500 um2
delay-buffer SRAM, 702.83 x 136.97 um                96,267 um2
placed area                                          410,767 um2
core at 52% utilization                              about 0.79 mm2
width, from w x 1.5 w = 0.79 mm2                     725 um
height                                               1,090 um
===================================================  ==============

Synthesis gave fewer cells than planned, so the outline frozen with the RTL is
smaller. The core is 678.24 x 1,020.60 um and the die 693.60 x 1,035.72 um
(0.718 mm2), at 51.8% utilization at the floorplan. The routed lane of run 006
holds 17,739 placed cells (294,377 um2) besides fill.

The average cell area of 18.5 um2 allows for scan flip-flops
(sg13g2_sdfrbp_1, 18.24 x 3.78 um, 69 um2) making up about one cell in seven,
with the other cells at about 10 um2.

The SRAM stands turned along the west edge in R90, 136.97 um wide and
702.83 um high, with its pins facing east, starting near the north edge. It
cannot lie across the north edge, because the lane's input nets would then
have to cross it. Over the macro Metal1 to Metal4 are blocked, and Metal5
carries the straps that reach its supply pins.

The north edge holds the lane input pins, with ``lane_rx``, ``lane_ilas`` and
``lane_deframe`` below them in the north-west, east of the SRAM. Both
gearboxes run along the SRAM's pin edge, because the data bits of both ports
are spread over its whole length. ``lane_fir`` fills the middle and the east,
and ``lane_pack`` with the output registers lines the south edge.

Top
~~~

The four lanes stand in a row along the north edge with 20.16 um channels
between them. A clock channel 140 um wide runs east-west under the lane row.
Below it the eight corner-turn SRAMs stand in four columns of two, one column
per bank, with 20 um channels between the columns. Set A is placed in R0 with
its pins facing down into a 140 um bank channel, and set B below that channel
is placed in MX with its pins facing up, so each bank's logic serves both of
its SRAMs from one channel.

Each lane's data and valid registers (``land_data``, ``land_valid``) stand in
a 30 um band in the middle of the bank channel, under the lane's own output
pins. Each bit then crosses set A once, straight down on a two-pin wire of
about 330 um, and fans out to the rotation multiplexers inside the bank
channel. The lane's time registers (``first_time``) stay in the clock channel
under the lane, because only the block times in the register bank read them.
The rest of the corner turn, the serializer and the bank registers fill the
bank channel. ``reg_port`` and ``reg_bank`` sit on the west edge, the bank in
the free area west of lane 0, and ``top_clocks``, ``sysref_capture`` and
``sync_out`` in the southwest corner. The register bank's pipeline stages stand
along their routes to the lanes, and the gates between them move with them.

Over a corner-turn SRAM, Metal1 to Metal4 are blocked, so only TopMetal1
crosses an SRAM row north to south, at a 3.28 um pitch. The west strip and the
column channels add Metal2 and Metal4 tracks. Along the clock and bank
channels, Metal3 and Metal5 carry the east-west wires, and TopMetal2 runs over
everything with straps narrower than 5 um, which keeps the wide-metal spacing
off its tracks. Metal1 carries the rails and the cells' own wiring and is not
counted.

Crossing budget
^^^^^^^^^^^^^^^

Each cut below is crossed by the nets that have pins on both sides of it in
the placed netlist. They are counted by ``make top-budget`` on the global
route, and each cut must keep at least 25% of its tracks spare, after the
straps and blocks and after the global route's reserve on each layer
(TopMetal1 30%, Metal2 and Metal5 20%, Metal3 15%, Metal4 and TopMetal2 10%).
TopMetal1's tracks stand 2.28 um apart in the kit's routing view, but a wire
and its spacing take 3.28 um, so TopMetal1 is counted at 3.28 um. The
figures are from run 007.

=============================================  =====  ==============================================  ========  =====
Cut                                            Nets   Largest interfaces                              Usable    Spare
                                                                                                      tracks
=============================================  =====  ==============================================  ========  =====
set A (TopMetal1 over the SRAMs, Metal2 and    568    lane data and valid 260, gates between units    1,466     61%
Metal4 in the west strip and the channels)            126, register bank 78, scan 45
set A under one lane (TopMetal1 only)          64-74  the lane's data and valid 65                    134-206   46%
set B (same layers as set A)                   122    beamformer port 68, corner turn 14, SYSREF 9    1,466     92%
clock channel under lane 0 (Metal3, Metal5,    387    time of lanes 1 to 3 137, configuration bus     542       29%
TopMetal2)                                            132, lane 0 time 46, register port 18
clock channel at the west edge of lane 0       229    block times 115, configuration bus 37,          547       58%
                                                      register port 24
lane row over lane 0 (TopMetal2)               4      scan enable                                     178       98%
bank channel at its middle (Metal3, Metal5,    366    rotation and read multiplexers                  542       32%
TopMetal2)
=============================================  =====  ==============================================  ========  =====

Sizes
^^^^^

Each channel and strip is sized by what it holds and by the wires that cross
it, and the die follows from them.

=================================  ===========  ================================================================
Piece                              um           Set by
=================================  ===========  ================================================================
lane row                           2,834.88     4 x 693.60 and 3 channels of 20.16, centred over the SRAM row
SRAM row                           3,197.92     4 x 784.48 and 3 column channels of 20
west strip                         140.16       the register port under its 83 pins, the trunk's way north and
                                                the Metal2 and Metal4 tracks of set A's west end
east strip                         11.84        the rest of the site grid
die width                          3,370.08     west strip, SRAM row, east strip and two 10.08 um margins
north strip                        20           the lane input buffers, one row piece above each lane
lane                               1,035.72     the frozen lane outline
clock channel                      140          387 nets under lane 0 at 3.9 usable tracks per um, with 25% spare
set A, set B                       118.78 each  the SRAM
bank channel                       140          366 nets at its middle at 3.9 usable tracks per um, with 25%
                                                spare, and about 73,000 um2 of corner-turn cells
south strip                        94.80        the southwest cluster and the 68 beamformer pins
die height                         1,693.44     the stack, each piece rounded up to whole 3.78 um rows, with two
                                                10.08 um margins
=================================  ===========  ================================================================

The die is 3,370.08 x 1,693.44 um (5.71 mm2). The lanes take 2.87 mm2 and the
corner-turn SRAMs 0.75 mm2.

Four arrangements were weighed.

======================================================  ===========  ================================================
Arrangement                                             Die (mm2)    Result
======================================================  ===========  ================================================
landing registers in the clock channel, 80 um clock     5.80         1,157 nets across set A against about 540
channel, 80 um column channels (run 005)                             usable tracks, 1,817 router violations
four columns of two facing one bank channel, landing    5.57         global-route overflow 149, 387 nets under
in the bank channel, 20 um column channels, 100 um                   lane 0 against 391 usable tracks
clock channel
the same with a 140 um clock channel (chosen)           5.71         overflow 8, every cut at least 29% spare,
                                                                     0 router violations (run 007)
SRAMs turned R90, or stacked two wide                   about 6.0    larger die, no fewer crossings
======================================================  ===========  ================================================

The chosen arrangement keeps the plan's columns and the 20 um channels and
only widens the clock channel by the tracks that the count asks for. Keeping
each lane's block time by the lane and returning it on the configuration
answer would have saved about 140 nets under lane 0, at the cost of an RTL
change after the freeze.

Cell count
^^^^^^^^^^

The top was planned at about 10,000 cells. Synthesis gives 6,859, of which
562 are buffers that repair replaces, and the routed top of run 007 holds
18,870 placed cells besides fill (``make census``). Repairs and the cells that the flow adds for the long top-level
wires set the count: a net across the die is about 3.4 mm long at 180 MHz.

=============================================  =======  ===========
Kind                                           Cells    Area (um2)
=============================================  =======  ===========
logic gates from synthesis                     3,669    33,621
registers                                      1,794    123,691
pipeline stages                                820      56,537
setup repair buffers                           3,288    31,485
slew, capacitance and fanout repair buffers    3,262    37,504
hold repair buffers                            1,901    14,532
tie cells (one for each tied pin)              1,665    12,084
antenna cells beside the lane pins             880      4,790
clock distribution                             819      11,309
scan enable trees, lockups and output gates    544      4,179
port buffers                                   228      2,012
all placed cells, fill left out                18,870   331,743
=============================================  =======  ===========

Most hold buffers serve the SRAM inputs, which need up to 1.38 ns of hold at
slow clock slews. Nothing is padded and no function is cut to reach a count.

Clock distribution
------------------

All clocks enter at the southwest corner, and the far lane is about 3 mm away.
clk_dev goes from the root multiplexer through one trunk with double width and
spacing (Metal5 east-west, TopMetal1 or Metal4 north-south) to the middle of
the clock channel. From there a balanced H-tree with equal wire lengths feeds
the four lane clock pins, which stand in the middle of each lane's south edge,
and the clusters of the top. Clusters near the root, in the southwest corner
and on the west edge, take their clock from the far end of the tree or
through matched delay, so that their insertion equals the lanes'.

clk_half is made by a clock gate at the root of each lane's tree. clk_qtr is
made by one clock gate in the middle of the clock channel, which belongs
logically to ``top_clocks``. Its enable comes from the last stage of a
pipeline from ``top_clocks``, which stands beside the gate and is clocked from
the H-tree like the other top registers, so the enable meets the gate's setup
with about 3.4 ns to spare at the slow corner (run 007). It feeds the landing registers, the rotation and
bank registers, the corner-turn SRAMs and the 256-bit read register.

============================================================  ===========================================
Budget, slow corner                                           Target
============================================================  ===========================================
root to lane clock pin                                        2.5 ns at most, pins within 0.1 ns of each
                                                              other at both corners
lane clock pin to sink                                        2.2 ns at most, skew within the lane 0.3 ns
                                                              at most
insertion, every functional sink                              4.7 ns planned, 5.1 ns required
skew within each domain                                       0.6 ns at most, at both corners
skew between clk_dev and divided-clock sinks, per crossing    0.6 ns at most, at both corners
============================================================  ===========================================

The route from the root to the far lane pin is about 3.2 mm (2.1 mm to the
middle of the clock channel and 1.1 mm on to lane 0 or lane 3). The 2.5 ns
budget allows about 0.75 ns per millimetre, root multiplexer and repeaters
included. Sinks in two different lanes are then at most 0.4 ns apart, and the
top's clusters, clk_qtr included, are matched to the lanes. The planned
4.7 ns insertion leaves 0.4 ns of margin on the 5.1 ns limit, which matches
the PHY's clock arrival.

Insertion and skew are measured on the routed, extracted database of the
whole design, flat and at both corners, by a script of the project, because
the sign-off figures count the registers of one level only.

Timing
------

The critical paths are planned as follows.

=========================================  ===================  ================================================
Path                                       Clocks               Plan
=========================================  ===================  ================================================
FIR multiply, 8 x 10 bits                  clk_dev              two pipeline stages
FIR adder tree                             clk_dev              one stage for every two adder levels
delay-buffer SRAM read data                clk_half             into a register at the pins
corner-turn SRAM read data                 clk_qtr              into a register at the pins
lane write and read gearboxes (2:1)        clk_dev, clk_half    one clk_dev period, at most four gates of
                                                                word select
lane output to landing register (4:1)      clk_dev to clk_qtr   one clk_dev period
read register to ``bf_data`` (4:1)         clk_qtr to clk_dev   one clk_dev period, two-bit word select
long top-level wires on clk_dev            clk_dev              a register at least every millimetre, with
                                                                equal depth to all lanes
=========================================  ===================  ================================================

The long top-level wires are the configuration bus, ``sysref_pulse``,
``div_phase``, ``link_sync_n``, ``rst_n`` and ``sync_req``.

Setup uncertainty is 3% of each period (0.167 ns on clk_dev) and hold
uncertainty is 50 ps. OCV is 5%. Placed timing at the slow corner must be
within 5% of the period before routing starts.

No path inside a clock is a multicycle or false path. clk_mgmt is
asynchronous to the clk_dev family, and the only paths between them are the
register port's handshake, its held address, data and read data, and the
reset synchronizers. The handshake passes through two-stage synchronizers
(``sync_2ff``). The held values are stable for at least two cycles of the
capturing clock before they are used, so those paths get a maximum delay of
one clk_dev period (5.555 ns) instead of being left untimed.

Every timing of the project reads the same views: the flow, sign-off, the
project's own checks, the bring-up delay files and the hand-off views. The
standard cells are timed by the Liberty of the OpenROAD flow platform for
IHP SG13G2, revision 0.1.3 of 13 June 2025, at slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C, and the SRAMs by the kit's own views. The
kit's copy of the cells' Liberty, revision 0.1.4 of 4 November 2025, gives
input pins up to 11% more capacitance at the slow corner (rise and fall
capacitance ranges in place of single values). One lane path took 4.741 ns of
data delay with it, against 4.468 ns with revision 0.1.3, on the same netlist
and parasitics. Sign-off reads revision 0.1.3, so that revision is the
one in force.

A routed lane is seen at the top through its Liberty views, which are written
for one corner at a time from sign-off's extraction of the lane and from the
lane's constraints without driving cells. The views must agree with the
lane's extracted netlist within 5 ps on clock-to-output and on input setup
and hold, and the top's stand-alone slack on each lane boundary must agree
with flat timing within 10 ps.

Power
-----

The block has one supply (VDD, 1.2 V nominal) and one ground (VSS). The
SRAMs' VDD! and VDDARRAY! pins connect to VDD and their VSS! pins to VSS.

Each lane has Metal1 rails, Metal5 straps and TopMetal1 straps. The TopMetal1
straps are the lane's supply pins. After the SRAM is turned, its Metal4 supply
pins run east-west, and the TopMetal1 straps reach them through stacked vias
where they cross. The top adds TopMetal2 straps over everything, and a
Metal5 and TopMetal1 grid over the corner-turn SRAMs and the top's logic.

The top's TopMetal2 straps are its supply pins. They are 4.0 um wide, with a
VDD and a VSS strap in every 40 um, and run east-west over the whole die,
lanes included. They stay under 5 um, because wider TopMetal2 needs 5 um of
spacing on runs over 50 um, which would leave it no long signal track. The
chip grid must join every strap along its length from above, as the IR check
assumes, and the straps must not be fed from one edge alone. TopMetal1 runs
every 75 um in the core, and over the SRAMs every 150 um, with Metal5 straps
every 40 um across their Metal4 supply pins. TopMetal1 and TopMetal2 have a
25% minimum density, which the straps alone do not reach, so the chip's fill
must cover the block.

The static IR-drop limit of 3% per rail is shared equally between the levels,
because their drops add. A lane may drop 1.5% (18 mV at 1.2 V) from its
TopMetal1 pins, and the top grid 1.5% up to those pins. The activity for the
power analysis comes from the workload run.

Test
----

Every flip-flop is a scan flip-flop (sg13g2_sdfrbp_1). The chains are stitched
by location after global placement. Each chain stays within one clock tree,
and a lockup latch (sg13g2_dllrq_1) is inserted where a chain must change
trees. The clk_mgmt flip-flops form a separate chain. No chain ends on the
first stage of a synchronizer.

===================================  ======  =======================================
Chains                               Count   Bits of scan_in and scan_out at the top
===================================  ======  =======================================
each lane (``scan_in[3:0]``)         4       4 l to 4 l + 3 for lane l
all four lanes                       16      0 to 15
top level, including clk_mgmt        4       16 to 19
total                                20      0 to 19
===================================  ======  =======================================

Shifting leaves arbitrary state in the divider, the alignment flag and the
ping-pong control. Leaving shift mode therefore requires both resets.

Deterministic latency
---------------------

Latency runs from the transmit multiframe boundary B_j, which starts the
multiframe j in which a sample is sent, to the clk_qtr edge at which the
corner-turn SRAM writes that sample. It is counted at zero cable delay for the
last sample of the multiframe, which lies in word 3. Because each lane's
multiframe counter is preloaded with the SYSREF pipeline depth, receive and
transmit boundaries coincide. The edges below are those of *Ugento-LSYNC
interface*, section Corner turn and beamformer port.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Cycles
     - Edge after B_j
   * - delay buffer, to the release boundary B_(j+2)
     - 32
     - 32
   * - read gearbox, SRAM read and sample select
     - to be confirmed from the RTL
     -
   * - filter
     - to be confirmed from the RTL
     -
   * - packer, word 0 on ``out_*``
     - to be confirmed from the RTL
     -
   * - lane total, B_(j+2) to word 0 on ``out_*``
     - 19
     - 51
   * - landing register (clk_qtr)
     - 1
     - 52
   * - bank write register (clk_qtr)
     - 4
     - 56
   * - SRAM write of word 0 (clk_qtr)
     - 4
     - 60
   * - words 1 to 3 of the multiframe, 4 cycles each
     - 12
     - 72
   * - total, against the limit of 80
     - 72
     - margin 8

The filter output that counts for a sample is the one whose newest input is
that sample. The latency is the same on every bring-up because none of its
terms depends on the reset phase, the lane skew or the link delay within its
window. The first SYSREF fixes the divider and the multiframe counters, SYNC~
fixes the labels, and the release waits for boundary B_(j+2) whenever the
data arrived.

Note that ``out_*`` changes only every fourth edge. Each extra filter stage,
for example at TAPS = 10, can therefore add up to four cycles, and the margin
of 8 cycles covers two such steps.

Verification
------------

The self-checking top-level testbench is written from the specification and
checks the block against a reference model. Its runs are these:

=================  ================================================================
Run                Checks
=================  ================================================================
bringup runs       16 bring-ups with random lane skew within one multiframe and
                   random reset-to-SYSREF phase, at RTL and gate level, each giving
                   the same ``latency_cycles`` with ``latency_spread_cycles`` of 0,
                   together with the SYSREF and SYNC~ cases of the design review
workload           sustained traffic, ``samples_per_lane_cycle`` and the activity
                   for power
resets             each reset alone, in mid-traffic and during register accesses,
                   and an access in the first cycle after each reset ends
registers          reset value, access type and side effect of each register
delays             cable delays across the range, including values that are not a
                   multiple of four or eight
coefficients       coefficient commits in traffic
errors             code, ILAS, alignment, late-sample and unexpected-control errors
=================  ================================================================

Scripts of the project add a scan shift simulation through all chains, a
short four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, and the insertion and crossing-skew
report.

Antenna check
~~~~~~~~~~~~~

Sign-off checks antennas on each level, and at the top it sees each lane
only through its abstract. A net that crosses a lane edge, such as a top net
on a lane input or a top gate driven by a lane output, is therefore judged
from the areas that the abstract states, not from the wires inside the lane.
The kit's antenna deck reads whole nets in the GDS, but it gives a gate the
limits for a protected gate as soon as any diffusion is on its net, even
where only a higher metal joins that diffusion. That is the usual case for a
lane output, because the lane's own wires reach most output drivers on Metal4
or Metal5.

``make check-antenna`` runs a stricter copy of the kit's deck on the GDS of
the lane and on that of the top with its four lanes, and fails on any marker
over the accepted ratio. The copy is written from the installed deck into the
build folder at each run and is never kept in the repository. It counts the
area of each layer against the limits for a gate without a diode until a
diffusion of more than 0.16 um2 is joined on that layer or a lower one. That
follows the order in which the layers are etched, and the layer-by-layer sum
of the cumulative ratio in *SG13G2 Layout Rules*, section 7.1 Antenna Rules,
which also advises joining the driver at a low metal level. Each marker is
listed with its ratio, layer and location, and with the cell, pin and net
under it from the DEF of each level. A missing or incomplete report fails, as
does a run that stops or takes more than 90 minutes. The lane takes about
7 minutes and the top about 18.

================================================================  ==============
Rule of section 7.1                                               Accepted ratio
================================================================  ==============
Ant.b, cumulative metal area (Metal1 to TopMetal2) to gate area   200
Ant.d, cumulative via area (Via1 to TopVia2) to gate area         20
Ant.a, Ant.c and Ant.g to Ant.i                                   no marker
================================================================  ==============

The accepted ratios are the kit's limits for a gate without a protection
diode, with no allowance. A metal ratio of up to 220 is not accepted, because
section 7.1 gives 200 as a maximum, and the 10% that it names is the shift in
gate leakage from which the limits were set, not a tolerance on the ratio. The
higher limits of Ant.e and Ant.f are not used, because a diode protects a gate
only from the layer that joins it upward, and those layers then add nothing.

``make check-antenna-bad`` must fail on two inputs. The first is a layout made
at run time from two inverters of the lane's GDS, in which one gate carries
600 um of Metal2 and its driver joins only on Metal3. It reads a ratio of 497
on Metal2, and the kit's own deck passes it. The second is a report cut short.

Targets
-------

The plan column holds planned values, not measured results. Measured figures
are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 34 26 14 26

   * - Target
     - Limit
     - Plan
     - Checked by
   * - setup at slow_1p08V_125C with 5% OCV, ``func`` and ``shift``
     - slack 0 or more
     -
     - sign-off, both levels
   * - hold at slow and fast, both modes
     - slack 0 or more
     -
     - sign-off, both levels
   * - setup uncertainty
     - 3% of each period
     -
     - sign-off
   * - hold uncertainty
     - 50 ps
     -
     - sign-off
   * - skew within each domain
     - 0.6 ns at both corners
     - 0.4 ns
     - flat skew report
   * - skew between clk_dev and divided-clock sinks on every crossing
     - 0.6 ns at both corners
     - 0.4 ns
     - crossing-skew report
   * - insertion delay, every functional sink
     - 5.1 ns
     - 4.7 ns
     - flat skew report
   * - lane utilization and outline
     - 52%, 2:3 (tall)
     - 725 x 1,090 um planned, 693.60 x 1,035.72 um frozen
     - floorplan check
   * - top channels between lanes
     - 30 um
     - 20 um
     - floorplan check
   * - routing layers, lane
     - Metal1 to Metal5, TopMetal1 for the grid
     -
     - floorplan check, sign-off
   * - routing layers, top
     - every layer through TopMetal2
     -
     - sign-off
   * - static IR drop
     - 3% per rail
     - 1.5% per level
     - sign-off
   * - latency at zero cable delay
     - 80 cycles, identical on every bring-up
     - 72 cycles
     - bringup runs
   * - throughput
     - 2 samples per lane per clk_dev cycle
     - 2
     - workload

ECO: SYSREF edge counter (release 1.1)
--------------------------------------

Release 1.1 adds one global register, SYSREF_COUNT at 0x001C, as a functional
ECO on the routed top. It lets you see how many SYSREF edges reached the block,
for example to confirm that a periodic SYSREF keeps arriving once the link is
up. The lanes, the ports of ``lsync_top`` and the other registers do not
change. The register and its outcome rules are in *Ugento-LSYNC interface*,
section Registers.

The released RTL, model and testbench stay as they are. The change is kept as
patches in ``eco/sysref_count/``, which ``make eco-sysref-source`` applies to a
copy of them under ``build/eco/sysref_count/``.

What is counted
~~~~~~~~~~~~~~~

The count steps on the edge detection that already aligns and checks SYSREF in
``sysref_capture``, so every edge that the block acts on is counted once:
the first aligning edge, re-armed edges, checked edges on the grid and checked
edges that set SYSREF_PHASE. A SYSREF that is high when ``rst_dev_n`` ends is
not an edge, because the detector needs a low sample first. The detector
compares two consecutive samples of the input register, so two edges need at
least two cycles between them, and every such edge is counted.

The counter is 16 bits wide and stops at 0xFFFF. With a periodic SYSREF of 16
cycles it saturates about 5.8 ms after it was cleared, and at the shortest
spacing after about 0.73 ms.

Clear, collisions and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Any write to 0x001C clears the count, whatever its data. A clear tells the
counter to count from now on, and an edge in the same cycle cannot be told
apart from one just before it, so the write wins. The count is 0 after the
write and that edge is not counted. A read samples the count at the edge at
which the register bank takes it, so a read at the edge that counts an edge
returns the value before that edge. This is the rule of every other register
of the bank, and a second read always includes the edge.

``rst_dev_n`` resets the counter with the rest of the register bank.
``rst_mgmt_n`` reaches only the clk_mgmt side of the register port, so the
count keeps its value and goes on counting while that side is in reset. An
access in the first cycle after either reset ends is held by the port as for
every register.

Logic
~~~~~

==================  ============================================================
Unit                Change
==================  ============================================================
``sysref_capture``  new output ``sysref_edge``, the existing rising-edge term of
                    the input register (``rise``), with no new flip-flop
``reg_bank``        new 16-bit register ``sysref_count`` beside the other global
                    registers, cleared by reset and by a write to word 7
                    (0x001C), else stepped by ``sysref_edge`` below 0xFFFF, and
                    read in [15:0] through the existing read multiplexer
``lsync_top``       one internal net, ``sysref_edge``, from ``u_sysref`` to
                    ``u_reg_bank``
==================  ============================================================

``sysref_edge`` is one AND gate from the two input flip-flops of
``sysref_capture``, so the path to the counter is that gate, the wire to
``u_reg_bank`` and the counter's enable logic, in one clk_dev period. The
counter's own loop (incrementer, saturation detect and clear) stays inside the
register bank.

Verification
~~~~~~~~~~~~

The reference model gains the counter edge by edge, with the input register in
front of it, and tests of the step edge, saturation, the clear, both collisions
and reset. The testbench predicts SYSREF_COUNT from the SYSREF edges that it
drives and the request and acknowledge of each access. Because an access takes
effect at some edge between the two, the bench accepts every count between the
two extremes, which still tells a clear that wins from an edge that wins. The
patched bench keeps the runs of the release and adds these checks to them:

=================  ================================================================
Run                SYSREF_COUNT checks
=================  ================================================================
bringup runs       the count after each of the 16 bring-ups, with single SYSREF
                   pulses, a periodic SYSREF and a SYSREF high at reset release
bringup_rearm      the count after each re-armed alignment
errors_align       checked edges on and off the grid
registers          reset value, a write before any SYSREF, any write clearing it
                   with address bits 1:0 ignored, [31:16] reading 0, writes and
                   reads during a pulse train on every other edge, and the count
                   at 0xFFFD, 0xFFFE and 0xFFFF and three edges past it, at the
                   shortest spacing
resets             a periodic SYSREF in traffic across rst_mgmt_n alone and
                   rst_dev_n alone, each followed by a read and by a write of
                   SYSREF_COUNT in the first cycle after the reset ends, and
                   SYSREF rising 2 to 5 edges after rst_dev_n ends
=================  ================================================================

``make eco-sysref-model`` runs the model's tests and ``make eco-sysref-bench``
every bench run on the patched RTL. ``make eco-sysref-mutants`` runs sign-off's
mutant check on the patched design.

Physical change and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made on the routed database of the release, and no cell of that
database moves. ``make eco-sysref-count`` copies the release's routed top
(``build/lsync_top`` unless ``ECO_START_DIR`` names another) to
``build/lsync_top_eco/start.*``, where it stays fixed until the release's
files change. The lane views are read from ``ECO_LANE_DIR``, by default the
lane of the same build, and the ECO never rebuilds them. Each stage below
saves its database, so a run starts again at the first stage whose inputs
changed. The run times are those on release 1.0.1.

==========  ===============================================================  ========
Stage       Work                                                             Run time
==========  ===============================================================  ========
synthesis   patched top with the release's synthesis settings, 6,961 cells   2 s
            against the release's 6,863
cones       every register, macro and output input of the patched top        22 s
            compared by function with the release, the changed cones
            resolved against the routed netlist, and the start cells that
            the change removes predicted
insert      new cells and nets, changed inputs reconnected, the predicted    13 s
            cells removed, clock leaves and scan chain, legalization with
            every start cell locked
route       incremental global and detailed route of the changed nets        10 s
repair      slew, capacitance, fanout, hold and setup of the new logic in    28 s
            both modes, with the start cells held, and the repaired nets
            routed again
final       fill, DEF, netlist, SDC and database, extracted timing           8 s
GDS, list   stream with the release's lane layout, and the change list in     26 s
            ``reports/eco_changes.rpt``
==========  ===============================================================  ========

The comparison covers all 10,567 inputs of registers, macros and output ports.
9,661 have the release's structure, 754 are tried in every combination of at
most 14 inputs, and the solver decides the other 104. It finds the 16 new
registers of ``sysref_count`` and one changed input on each of
``access_rdata[15:0]``. Their cones hold 234 gates that the routed netlist
lacks. Every other net of the cones is taken from the routed netlist, where a
proof shows the same function (222 nets, among them the edge term of
``sysref_capture`` and the word decode of the read multiplexer). Repair has
rebuilt some cones of the release behind unchanged net names, so a net is
never reused by its name alone.

The same step predicts, on the routed netlist, which start cells the change
removes. A changed input leaves its old net, and a gate or buffer whose
outputs then drive nothing goes, with the antenna diodes on them, and so on
towards the registers. A start net that the new logic reads keeps its driver,
but a buffer copy of it that fed only the old read multiplexer goes, and the
new gates read the nearest copy that stays. The insert stage fails unless it
removes exactly the predicted cells. On release 1.0.1 these are 294 cells of
the old read multiplexer of ``access_rdata[15:0]``, 144 of them buffers and
inverters of its select and data trees.

The counter's 16 flops and the 68 gates that feed them go to the nearest
square window whose free rows hold 1.5 times their area, the flops in bit
order along its rows and the gates among their neighbours inside it. On
release 1.0.1 that is a window of 60 um, 58 um from the middle of the read
data registers, with 2,661 um2 free for 1,740 um2 of cells. The gates of the
read multiplexer settle between their data registers and their read data
register. Placed at one point, the counter was spread over 60 um by the
legalizer, and its carry chain missed setup by 50 ps in the flow. The new
flops are scan flops, put into the register bank's chain behind
``time_hold[71]``, and take five leaves of the register bank's clock tree
below one tree buffer, whose arrivals lie 77 ps apart at the slow corner.
Sign-off derates the part of two clock paths that they do not share.

The targets of ``[frozen]`` follow from the figures of the changed logic step
alone, before any cell is placed. In the formulas below R is the number of new
registers, G of copied gates, T of tie cells, D of predicted start cells
removed, B of buffers and inverters among them, N of start nets that go with
them and P of start nets whose pins change.

===============  ===========================================  ======  =====
Figure           Target                                       1.0.1   Run
===============  ===========================================  ======  =====
cells_added      R + G + T + B + (R + G + T) / 2, rounded up  519     400
cells_removed    D                                            294     294
cells_resized    0                                            0       0
cells_moved      0                                            0       0
nets_rerouted    R + G + T + B + (R + G + T) / 2 + N          1,605   1,266
                 + 2 (P + 2R + 2)
===============  ===========================================  ======  =====

On release 1.0.1 the step gives R = 16, G = 234, T = 0, D = 294, B = 144,
N = 294 and P = 362. The repair margin in cells_added is one buffer for each
removed buffer or inverter, because a start net whose buffer copies went with
the old multiplexer now drives the new gates from a copy further away, and one
buffer for every two copied cells, for the copied cones' own nets. On
release 1.0, where the new gates read the old buffer trees, repair added 101
buffers to 252 copied cells. Start cells are held while the new logic is
repaired and locked while it is legalized, so none is resized or moved. Every
added cell drives a new net and every removed cell's net goes. The start nets
whose pins change are P, and a clock leaf and a scan enable for each new
register and the two chain nets at its ends. The router may move aside as many
nets again.

``make eco-sysref-frozen`` writes the except list, with the changed inputs
whose old cone held each cell, and the goals into
``signoff/lsync_top_eco_sysref.toml`` from ``reports/eco_cones.rpt``.
``make eco-sysref-frozen-check`` fails when the committed configuration
differs from what it would write, as it does after a new start, and
``make eco-sysref-frozen-check-bad`` must fail on a list without one cell.

The ECO's whole sign-off (run 011) meets every target: 400 cells added, 294
removed, none resized or moved, and 1,266 nets routed again. Setup slack goes
from +0.536 ns to +0.413 ns, on the counter's carry and saturation chain from
``sysref_count[0]`` to ``sysref_count[9]``, and hold stays at +0.060 ns. The
worst path of the release, the recovery of the corner-turn registers from the
clk_dev reset, is as it was. The carry chain met setup by only 0.105 ns when
the counter was placed at one point on release 1.0.

The hand-off constraints name, for each corner, the register that sign-off
counts the port budgets from at that corner. With one register for every
corner, the ECO'd top's views differed from sign-off by up to 8.5 ps at the
typical and fast corners, because the register nearest the mean arrival is
``sysref_count[2]`` at the slow corner and a ``time_hold`` register at the
others.

200 MHz grade (release 1.2)
---------------------------

Release 1.2 is a speed grade of release 1.1 for 400 MS/s converters. clk_dev
runs at 200 MHz, and each lane still carries two samples per clk_dev cycle.
The function is that of release 1.1, SYSREF_COUNT included, and the ports,
registers and latency in cycles do not change. The grade has the levels
``lsync_lane_200`` and ``lsync_top_200``. Release 1.1 at 180 MHz stays as
released, and both are built from the same sources and layout scripts.

``make GRADE=200 TARGET`` runs any target of release 1.1 on the grade, in
``build/grade_200/``. The grade differs from release 1.1 only in the following
files, which the build reads when ``GRADE`` is given:

===============================================  ================================================
File                                             Content
===============================================  ================================================
``constraints/lsync_clocks.sdc``                 the grade table: periods, setup uncertainties,
                                                 the crossing bound and the lane's port budgets
                                                 of both grades
``constraints/lsync_lane_200.{func,shift}.sdc``  the grade's constraints, which name the grade and
``constraints/lsync_top_200.{func,shift}.sdc``   read the release's files
``flow/lane/grade_200.tcl``                      the grade's lane settings, read after the
``flow/top/grade_200.tcl``                       release's
``designs/lsync_lane_200.json``                  design files, with the 5.0 ns period and the
``designs/lsync_top_200.json``                   bench at +period_ns=5.0
``signoff/lsync_lane_200.toml``,                 sign-off configurations, which include the locked
``signoff/lsync_top_200.toml``                   limits of the grade
===============================================  ================================================

The lane is built from ``rtl/``. The top is built from the copy of the sources
that carries release 1.1's patch (``make eco-sysref-source``), so it is
synthesized with the counter, and there is no ECO stage. The FIR keeps 8 taps
per phase, and synthesis targets 5.0 ns.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

=========  ===========  =======  =====================  =====================
Clock      Period (ns)  MHz      Setup uncertainty      Hold uncertainty
=========  ===========  =======  =====================  =====================
clk_dev    5.0          200      0.15 ns                50 ps
clk_half   10.0         100      0.30 ns                50 ps
clk_qtr    20.0         50       0.60 ns                50 ps
clk_mgmt   20.0         50       0.6 ns                 50 ps
scan_clk   40.0         25       1.2 ns, shift only     50 ps
=========  ===========  =======  =====================  =====================

A multiframe is 16 clk_dev cycles, or 80 ns. The register port's held address,
data and read data get a maximum delay of one clk_dev period, 5.0 ns, as at
180 MHz. The top's port budgets keep their values in nanoseconds (section
Ports), because the PHY, the SYSREF source and the beamformer keep their
timing.

Lane budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane budget is made of clock-to-output, wire, setup and skew of the top's
registers beside the lane (section Ports, Lane partition), and none of these
follows the period. The budgets therefore keep their values, and the lane's
own paths from its inputs get 0.555 ns less.

=====================  ==========  ==========  =========================================================
Budget                 180 MHz     200 MHz     What is left inside the lane at 200 MHz
=====================  ==========  ==========  =========================================================
rx inputs, max         2.8 ns      2.8 ns      2.05 ns to the first register, after 0.15 ns of
                                               uncertainty (2.59 ns at 180 MHz)
rx inputs, min         0.3 ns      0.3 ns      hold is met by the input register's own delay
control inputs, max    1.5 ns      1.5 ns      3.35 ns, for the reset and the configuration bus
control inputs, min    0.0 ns      0.0 ns      hold met inside the lane
outputs, max           2.0 ns      2.0 ns      2.85 ns from the clock pin to the output pin
outputs, min           0.0 ns      0.0 ns      the top register's hold is met by clock-to-output
=====================  ==========  ==========  =========================================================

The top side of each budget was measured flat at 180 MHz (run 008): a
configuration input reached its lane pin 0.75 ns after the clock, and the
slowest output path, ``out_time`` to ``first_time``, used 1.73 ns of its
2.0 ns and met clk_qtr with 2.481 ns to spare. At 200 MHz that path loses
0.555 ns of its clk_dev period and keeps about 1.9 ns.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade keeps the outline, floorplan, pins, macro placement, power grid and
clock structure of release 1.1. Its layout settings differ only where a report
showed a cause.

Each lane scan input is buffered at its pin (``scan_input_buffer_at_pin``).
The stitch gives each scan input a tree of one buffer, which release 1.1
placed at its chain's head, up to about 1 mm from the four pins in the
southwest corner of the lane. The lane's Liberty view then lumps that wire
into the pin, 61.5 to 65.9 fF on ``scan_in[1]`` to ``scan_in[3]`` at the slow
corner, and the top's stand-alone timing read the shift paths through these
pins up to 19.8 ps more pessimistic than flat timing at 180 MHz. With the
buffer beside the pin each view shows 4.8 to 5.3 fF, and the wire is timed
inside the lane behind the buffer.

The top keeps the settings of release 1.1. Its global route reaches detailed
routing with 8 gcell edges over the router's adjusted capacity by one track
each, against 26 at 180 MHz. They are listed in ``signoff/pending`` under
``grade-200-global-route``, with their places and cause, and run 014 records
the placement trials that moved them but did not remove them.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The targets are those of section Targets, at the grade's periods. Setup is
met at the slow corner with 5% OCV in both modes, and hold at the slow and
fast corners. Skew stays within 0.6 ns in each domain and on every crossing
between clk_dev and the divided clocks at both corners, and insertion within
5.1 ns to every functional sink. The lane keeps its outline at 52%
utilization, the channels between lanes stay at 30 um or less, and the static
IR drop summed over both levels stays within 3% per rail. Latency at zero
cable delay is at most 80 clk_dev cycles, the same on all 16 bring-ups, and
each lane delivers 2 samples per clk_dev cycle. DRC, LVS and the strict
antenna check are clean, and the cells as placed are counted against the
planned 17,000 a lane and 10,000 at the top. Power is taken at 200 MHz from
sign-off.

Register port correction (release 1.3)
--------------------------------------

Release 1.3 corrects the register port of releases 1.1 and 1.2, which can
perform an access again after a short rst_dev_n pulse and then acknowledge your
next request without performing it. The ports, registers and latency do not
change. The correction is a functional ECO on the routed top of each grade.
``lsync_top_eco_port`` at 180 MHz starts from the ECO'd top of release 1.1, and
``lsync_top_200_eco_port`` at 200 MHz starts from the top of release 1.2.

The released RTL, model and testbench stay as they are. The change is kept as a
patch in ``eco/register_port/``. ``make eco-port-source`` copies the SYSREF
counter's patched sources to ``build/eco/register_port/`` and applies it there,
and ``make GRADE=200 eco-port-source`` does the same under
``build/grade_200/eco/register_port/``.

Fault and change
~~~~~~~~~~~~~~~~

In releases 1.1 and 1.2 the clk_dev side's request synchronizer
(``u_request_sync``) is reset by the synchronized clk_dev reset, but the
clk_mgmt side's request flop is cleared only at the first clk_mgmt edge after
``u_dev_up_sync`` has seen that reset. rst_dev_sync_n follows the pin and is
released two clk_dev edges after it. A short pulse on rst_dev_n can therefore
end, and the clk_dev side leave reset, while the request of an access that was
already acknowledged is still high. The clk_dev side then performs that access
again. Its busy flag, cleared by the reset and set again by the repeated
access, can read idle at clk_mgmt for one cycle. The port then takes your next
request, takes the repeated access's acknowledge for it and returns the old
read data.

In release 1.3 the request flop has its own asynchronous clear,
``request_rst_n``, which is the AND of the port's clk_mgmt reset
(rst_mgmt_sync_n at the top) and ``dev_up``, the output of ``u_dev_up_sync``.
A clk_dev reset clears the request within a few gate delays of its assertion,
while ``u_request_sync`` is still held in reset. The request stays low until
``u_dev_up_sync`` releases, two clk_mgmt edges after the clk_dev side has left
reset, so the clk_dev side never sees a request that was raised before its
reset.

After the reset the clk_mgmt side issues the access again only if it was not
yet acknowledged, and only once the busy and acknowledge flags read idle. They
must read idle by then, because both synchronizers have sampled the cleared
flags at two clk_mgmt edges.

A clk_dev reset clears ``dev_up`` and the request at any time, also inside the
setup and hold window of a clk_mgmt edge. In release 1.3 only ``reg_ack``
decides on them, so that no two flops can resolve such an assertion apart.
``pending`` is cleared in the cycle after ``reg_ack`` rises, and ``reg_rdata``
loads while ``pending``, the synchronized acknowledge and a low ``reg_ack`` hold,
which are all stable at the edge. ``access_rdata`` has no reset and keeps the
performed read's data through a clk_dev reset, so the data that ``reg_rdata``
holds when ``reg_ack`` rises is always that of the performed access.

``request_rst_n`` is released on a clk_mgmt edge, because both of its inputs
are outputs of reset synchronizers clocked by clk_mgmt. Its recovery and
removal are therefore timed like those of every other reset. In scan both
inputs are held inactive by scan_mode.

Synthesis warns that the clk_dev reset and rst_mgmt_n meet in the request's
clear and may leave a pulse on it. Such a pulse can only be a short release of
the clear while one input rises just after a clk_mgmt edge and the other
falls, and no clk_mgmt edge falls inside it, so the request keeps its value.

========  ======================================================================
Unit      Change
========  ======================================================================
reg_port  the request flop leaves the block of ``pending`` and ``reg_ack`` and
          gets its own asynchronous clear, ``request_rst_n``, one AND gate of
          rst_mgmt_sync_n and ``dev_up``. ``pending`` and ``reg_ack`` keep
          rst_mgmt_sync_n, and ``pending`` falls one cycle after ``reg_ack``
          rises. ``reg_rdata`` loads on ``pending``, the synchronized
          acknowledge and a low ``reg_ack``.
========  ======================================================================

Reset outcomes
~~~~~~~~~~~~~~

The table gives the outcome of a reset pulse for every clk_mgmt cycle of a
write and of a read handshake. The cycles are these:

- request rising, from the rise of ``reg_req`` to the edge at which the port
  takes the access;
- waiting, from that edge to the edge at which ``reg_ack`` rises;
- acknowledge, the clk_mgmt cycle in which ``reg_ack`` rises, before you see
  it high at the next edge;
- request falling, from the edge at which you see ``reg_ack`` high to the edge
  at which ``reg_ack`` falls after you lower ``reg_req``;
- idle, from that edge on, while the clk_dev side ends its handshake and
  after.

Each row holds for a short pulse (2 ns up to one clk_dev period), a medium one
(up to one clk_mgmt period) and a long one. The outcome is one of the two of
*Ugento-LSYNC interface*, section Register port, Resets. N means that the
access is not acknowledged and was performed wholly or not at all. A means
that it was performed exactly once since the last rst_dev_n assertion before
``reg_ack`` rose, and acknowledged with that access's read data. "Both" means
two pulses that overlap, in either order.

.. list-table::
   :header-rows: 1
   :widths: 11 13 8 8 8 26 26

   * - Reset
     - Asserted in
     - Short
     - Medium
     - Long
     - A write leaves the register at
     - A read returns
   * - rst_dev_n
     - request rising
     - A
     - A
     - A
     - the new value, written once after the reset
     - the value after the reset
   * - rst_dev_n
     - waiting
     - A
     - A
     - A
     - the new value. A write performed before the reset is undone by it and
       written once more after it
     - the value after the reset
   * - rst_dev_n
     - acknowledge
     - A
     - A
     - A
     - the reset value. The write is undone and never performed again
     - the value before the reset
   * - rst_dev_n
     - request falling
     - A
     - A
     - A
     - the reset value, as above
     - the value before the reset
   * - rst_dev_n
     - idle
     - A
     - A
     - A
     - the reset value, as above
     - the value before the reset
   * - rst_mgmt_n
     - request rising
     - N
     - N
     - N
     - the old value
     - no data. The register is unchanged
   * - rst_mgmt_n
     - waiting
     - N
     - N
     - N
     - the old or the new value
     - no data. The register is unchanged
   * - rst_mgmt_n
     - acknowledge
     - N
     - N
     - N
     - the new value, written once. ``reg_ack`` falls before you see it
     - no data
   * - rst_mgmt_n
     - request falling
     - A
     - A
     - A
     - the new value. ``reg_ack`` falls at once
     - the value on ``reg_rdata`` before the reset
   * - rst_mgmt_n
     - idle
     - A
     - A
     - A
     - the new value
     - the value on ``reg_rdata`` before the reset
   * - both
     - request rising
     - N
     - N
     - N
     - the reset value
     - no data
   * - both
     - waiting
     - N
     - N
     - N
     - the reset value
     - no data
   * - both
     - acknowledge
     - N
     - N
     - N
     - the reset value. ``reg_ack`` falls before you see it
     - no data
   * - both
     - request falling
     - A
     - A
     - A
     - the reset value. ``reg_ack`` falls at once
     - the value before the reset
   * - both
     - idle
     - A
     - A
     - A
     - the reset value
     - the value before the reset

The table follows these rules:

1. rst_dev_n asserted before ``reg_ack`` rises gives A after the reset. An
   access performed before the reset is undone by it and performed once more
   when the reset has ended.
2. rst_dev_n asserted after ``reg_ack`` rose leaves the acknowledged access
   undone by the reset, and it is never performed again.
3. rst_mgmt_n asserted before ``reg_ack`` rises gives N, with ``reg_ack`` low
   during the reset. The clk_dev side completes an access that it has already
   taken, or performs none.
4. rst_mgmt_n asserted after you have seen ``reg_ack`` high drops it at once.
   The access has been performed once and acknowledged. Asserted in the cycle
   in which ``reg_ack`` rises, it gives N, and the access has been performed
   once.
5. Both resets together follow rst_mgmt_n for the acknowledge and rst_dev_n
   for the registers.
6. The width of a pulse of 2 ns or more changes no outcome. It moves only the
   time at which an access is performed.
7. The next access after any reset is held until both sides of the port are
   idle, and then has outcome A.

No row acknowledges an access that was not performed. The table assumes that
you lower ``reg_req`` while rst_mgmt_n is asserted, as *Ugento-LSYNC
interface*, section Register port, Resets, asks. A request that is still high
when rst_mgmt_n ends is taken as a new access, so an access held through the
reset is performed a second time.

A reset that meets the clk_mgmt edge at which ``reg_ack`` rises gives the
outcome of either adjacent row, waiting or acknowledge, and one that meets the
edge at which the port takes the access gives that of request rising or
waiting. Only ``reg_ack`` reads the asynchronously cleared ``dev_up`` and
request, so at the first boundary the port either acknowledges the access
performed before the reset, with its data, or issues it again after the
reset. A reset that meets that edge inside the flop's setup and hold window
can leave ``reg_ack`` metastable for part of the cycle. It resolves to one of
the two outcomes before the host samples it at the next edge, as a
synchronizer stage does.

Shortest reset pulse
~~~~~~~~~~~~~~~~~~~~

Each reset pin drives the two flops of its synchronizer at the corner
(``u_clocks.u_rst_dev_sync`` and ``u_clocks.u_rst_mgmt_sync``) through its
input buffer and the OR gate that holds the reset inactive in scan. In both
grades these flops are ``sg13g2_sdfrbp_1``. The Liberty view of the slow
corner (1.08 V, 125 C) gives the minimum pulse width of their RESET_B pin
against its input transition:

===========================  =======================
RESET_B transition (ns)      Minimum pulse (ns)
===========================  =======================
0.019                        0.17
0.516                        0.85
0.6 (interpolated)           0.99
1.263                        2.08
===========================  =======================

The common constraints limit every transition to 0.6 ns. Release 1.3 therefore
accepts pulses of 2 ns and longer on rst_dev_n and rst_mgmt_n, twice the
minimum at that transition. The margin also covers the narrowing of the pulse
through the input buffer and the OR gate.

A pulse that clears both synchronizer flops holds rst_dev_sync_n low until the
second clk_dev edge after the pin's release. That is at least one more
clk_dev period, so every other flop of the clk_dev family sees a full reset.
The same holds for rst_mgmt_sync_n with a clk_mgmt period. Releases 1.1 and
1.2 keep their rule of 40 ns on rst_dev_n.

Spare cells
~~~~~~~~~~~

Neither ``lsync_top_eco`` nor ``lsync_top_200`` holds spare cells, so no
metal-only change could have made this correction, and it is made with new
cells on the routed database. A later derivative that must allow metal-only
ECOs needs spare cells placed with the logic:

- NAND2, NOR2, AND-OR, MUX2, inverters and buffers, and one scan flop with
  reset in each group;
- a few of each kind per group, scattered at a spacing that keeps one within
  100 to 200 um of any logic;
- inputs tied to VSS or VDD through tie cells;
- scan flops left out of the scan chains, or stitched into a chain of their
  own;
- covered by the power grid like every other cell, and counted in the IR drop
  and the leakage.

Physical change and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made as a functional ECO on the routed database of each grade,
by the stages of release 1.1's ECO (section ECO, Physical change and targets),
which ``flow/eco.mk`` makes for any ECO of the top. ``make eco-port-count``
starts from release 1.1's ECO'd top (``build/lsync_top_eco``) and builds
``build/lsync_top_eco_port``, and ``make GRADE=200 eco-port-count`` starts
from release 1.2's top and builds ``build/grade_200/lsync_top_eco_port``. No
start cell moves or changes size, and both lanes stay as they are.

The changed logic step compares all 10,567 inputs of registers, macros and
output ports of the patched top with the start. It finds no new register and
35 changed inputs: D of ``pending`` and of the 32 bits of ``reg_rdata``, and D
and RESET_B of the request. ``reg_ack`` keeps its function. The new cones hold
73 gates at 180 MHz and 74 at 200 MHz, most of them one AND-OR-inverter and one
inverter for each read data bit, and the rest the new terms of ``pending``, of
the read data enable and of the request's input and clear. The old cones that they replace hold 153 start cells at
180 MHz and 91 at 200 MHz, of which 110 and 50 are buffers and inverters,
because the two tops' repair had buffered the old read data multiplexers
differently.

Each new read data cone replaces an old one of the same shape that differs only
in its select. The ECO's settings (``eco/register_port/settings.tcl``)
therefore put the gate that drives each changed input where the removed cell
that drove it stood, with the gates that feed only that gate, and they let the
changed start nets keep their wires, so that the incremental global route
takes off only the parts that the new pins no longer need and the detailed
route goes on from the rest. With the new gates at the middle of their
registers and every changed net unrouted, the 200 MHz top's incremental global
route left 20 gcell edges over their adjusted capacity by 23 tracks, all beside
the register port, where the detailed route of the release had used the tracks
that the global route keeps in reserve. With these settings neither grade's
incremental global routes, in the route and in the repair stage, leave any
gcell edge over its adjusted capacity, and the detailed routes end with no
violation (run 017). At 180 MHz the repair stage's incremental global route
starts from routes that overflow their gcell edges by one track in all
(GRT-1276), and reports no edge over its adjusted capacity when it ends. The SYSREF counter ECO of release 1.1 keeps
the default settings, and its layout is unchanged.

The run times below are those of run 017, with both grades built side by side
on 15 cores.

==========  =====================================================  ========  ========
Stage       Work                                                   180 MHz   200 MHz
==========  =====================================================  ========  ========
synthesis   patched top with the grade's synthesis settings        2 s       3 s
cones       changed inputs, new cones and predicted removals       9 s       14 s
insert      new cells in place of the old cones, legalization      6 s       11 s
route       incremental global and detailed route                  5 s       7 s
repair      design rules, hold and setup of the new logic          16 s      24 s
final       fill, DEF, netlist, SDC and database                   9 s       11 s
==========  =====================================================  ========  ========

The targets of ``[frozen]`` follow from the changed logic report by the
formulas of release 1.1 (section ECO, Physical change and targets), with R the
new registers, G the copied gates, T the tie cells, D the predicted removals,
B the buffers and inverters among them, N the start nets that go with them and
P the start nets whose pins change. ``make eco-port-frozen`` writes them into
each grade's configuration, and ``make eco-port-frozen-check`` fails when they
are stale.

===============  ===========================================  =============================  =============================
Figure           Target                                       ``lsync_top_eco_port``         ``lsync_top_200_eco_port``
===============  ===========================================  =============================  =============================
R, G, T          new registers, copied gates, tie cells       0, 73, 0                       0, 74, 0
D, B, N, P       removed cells, their buffers, nets, pins     153, 110, 153, 84              91, 50, 91, 106
cells_added      R + G + T + B + (R + G + T) / 2, rounded up  220                            161
cells_removed    D                                            153                            91
cells_resized    0                                            0                              0
cells_moved      0                                            0                              0
nets_rerouted    R + G + T + B + (R + G + T) / 2 + N          545                            468
                 + 2 (P + 2R + 2)
===============  ===========================================  =============================  =============================

Verification
~~~~~~~~~~~~

The correction is checked by these runs:

- the locked bench with its ``ack_reset`` run on the patched RTL, at clk_dev
  periods of 5.555 ns and 5.0 ns (``make eco-port-ack-reset``);
- the reset sweep, a bench test (``reset_sweep``) that drives the rows of the
  table above at random phase and checks each access by its outcome, with
  pulses aimed just after ``reg_ack`` rises and with ``reg_req`` held through
  rst_mgmt_n, and that is seen to fail on the released port (``make
  eco-port-sweep`` and ``eco-port-sweep-bad``); each ECO level's sign-off
  bench runs it and ``ack_reset`` inside its ``resets`` run;
- equivalence of each ECO'd routed netlist with the patched RTL, together with
  a bad twin that must fail;
- the 16 bring-ups on each ECO'd level.

*Ugento-LSYNC verification*, section Checks of release 1.3, gives the targets,
and section Mutants the survivors of the ECO levels.

Full-layer respin (release 2.0)
-------------------------------

Release 2.0 is the next full-layer tape-out of the 180 MHz block. Its function
is that of release 1.3: ``rtl/`` with the SYSREF counter patch
(``eco/sysref_count/rtl.patch``) and the register port patch
(``eco/register_port/rtl.patch``) applied to a copy, which is synthesized
whole. The ports, registers, clocks, modes and latency do not change, and the
clock table, port budgets and targets are those of release 1.3 at 180 MHz. The
levels are ``lsync_lane_r2`` and ``lsync_top_r2``. Their sign-off
configurations include the locked limits of ``lsync_lane`` and ``lsync_top``.

The respin differs from release 1.3 in three ways. Both levels hold spare cells,
so that a later correction can be a metal-only change. Each lane scan input is
buffered at its pin, as in the 200 MHz grade (section Layout of the grade). The
top's floorplan is changed where release 1.1's global route overflowed (section
Top floorplan of the respin).

``make RESPIN=r2 TARGET`` runs any target of the build on the respin, in
``build/r2/``. The respin reads these files besides the release's:

===============================================  ================================================
File                                             Content
===============================================  ================================================
``flow/lane/respin_r2.tcl``                      the respin's lane and top settings, read after
``flow/top/respin_r2.tcl``                       the release's, beside the 200 MHz grade's
``flow/common/spares.tcl``                       the spare groups, added at scan stitching
``designs/lsync_lane_r2.json``                   design files, on the patched copy of the RTL
``designs/lsync_top_r2.json``                    and of the bench
``signoff/lsync_lane_r2.toml``,                  sign-off configurations, which include the locked
``signoff/lsync_top_r2.toml``                    limits of release 1.3 at 180 MHz
===============================================  ================================================

The bench is the locked testbench with ``eco/register_port/tb.patch``, so the
reset sweep and the locked ``ack_reset`` run are part of sign-off's bench, of
the gate-level runs and of the mutants. ``rtl/`` and the locked files stay as
they are.

The lane keeps the die of release 1.3, 693.60 x 1,035.72 um (0.718 mm2),
inside the locked die-area goal of 698,000 to 733,000 um2. The floorplan
measures the netlist without spares, at 51.8% utilization, because the spares
are created only after global placement. With 3% of spares in the netlist,
the same 52% would have grown the die to 701.76 x 1,047.06 um
(734,785 um2), over the goal.

Spare cells
~~~~~~~~~~~

A spare group holds one cell of each kind that a correction of this logic is
likely to need, and the two tie cells that hold its inputs:

=========  =================  ===============  ==========================================
Part       Cell               Area (um2)       Use
=========  =================  ===============  ==========================================
inv1,      sg13g2_inv_2       7.26 each        inverting a bit, or a register's storage
inv2
buf        sg13g2_buf_2       9.07             driving a longer new wire
nand2      sg13g2_nand2_2     10.89            gating, decoding
nor2       sg13g2_nor2_2      10.89            gating, decoding
aoi21      sg13g2_a21oi_1     9.07             a new term of an AND-OR
mux2       sg13g2_mux2_1      18.14            a register's load enable, a select
flop       sg13g2_sdfrbp_1    68.95            a new register bit, with reset
tielo      sg13g2_tielo       7.26             every gate input and the flop's D
tiehi      sg13g2_tiehi       7.26             the flop's RESET_B
=========  =================  ===============  ==========================================

A group takes 156.05 um2 in 10 cells. The spares and their ties of a level may
take 3% of the level's standard-cell area as routed in release 1.3, 8,831 um2
at the lane (of 294,377 um2) and 9,937 um2 at the top (of 331,237 um2), and the
build stops when they take more.

Count and spacing
^^^^^^^^^^^^^^^^^

The groups follow the logic after global placement. While a logic cell (a
standard cell other than a tie, fill or antenna diode) lies beyond the
placement spacing from every group, a group goes to the centre of the
uncovered cells within half that spacing of the farthest such cell. That
brings the cell within the spacing, and the count follows from how the logic
is spread rather than from a grid. The level's ports count as cells, because
repair and the clock tree later put buffers beside them. Each group stands in
one row centred on its spot, with the flop in the middle, and legalization
moves its cells by a few rows, so the checked bound is 20 um to 30 um above
the placement spacing.

The lane's logic fills its rows evenly. A placement spacing of 130 um gives it
38 groups, checked at 150 um. The top's logic lies in channels 140 um high and
in four clusters of lane input buffers along the north edge, and the clock
tree and repair later put cells where no logic stood at stitching, in the
north and east strips and the south strip's last row. Groups placed for the
logic alone left such cells up to 453 um from a spare (run 024). The top's
groups therefore cover every 20 um of every row as well as the logic, at a
placement spacing of 270 um, and are checked at 300 um. A spacing of 130 um
there would take about 150 groups (7% of the top's cell area). At 300 um a new
wire of a metal-only change is about 52 fF at the kit's 0.173 fF/um. In the
cases worked by the review of the spares (*Ugento-LSYNC design review*, V1 to
V7), new wires of up to 190 um cost the changed paths up to 0.4 ns, and each
kept at least 2.8 ns of setup slack.

``make RESPIN=r2 spare-checks`` measures, on each routed level, the Manhattan
distance from every logic cell to the nearest spare of each kind (the two
inverters are one kind) and fails when one is beyond the bound, when a group
lacks a part, or when a kind has no spare. On each level it then removes the
group whose loss leaves the largest gap and must see the check fail.

Ties, clock, reset and scan
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every input of a group's gates and its flop's D share the group's low tie, and
the flop's RESET_B its high tie. A tied pin carries no timing path, so the
rule that gives every tied pin of the logic its own tie cell (section Cell
count) does not apply to spares.

The spare flop is a scan flop, as every register of the block. It takes the
clock net of the nearest flop on the clk_dev tree (the lane's ``clk_dev`` port
and the top's clk_dev multiplexer), so the tree builder clocks it like any
other sink of that tree. With each spare flop on the tree of its nearest
register instead, the top's clk_qtr tree had to reach spares at the die's
edges, its insertion rose by 0.29 ns at the slow corner, and hold repair added
600 buffers (run 023). A correction that needs a new register on clk_qtr,
clk_half or clk_mgmt therefore has no spare flop of its own tree. Moving a
spare flop's clock to another tree would take its chain across trees without
a lockup latch, which metal cannot add, so such a correction takes a
full-layer change. Because the spare flop is created
before the chains are stitched, the stitch orders it by location into the
chain of its tree like any other flop. The number of chains, the scan ports and the pin lists stay as
they are, and a chain grows by the spares along it (at the lane by about 10
flops, from 543 to 553). Sign-off's scan check, the project's scan shift run through
every chain, and the floorplan check's rule that every scan flop is on a chain
therefore hold unchanged. A spare flop with its own chain would have added
scan ports, and one with a tied clock would have stopped its chain.

The spares are created in the layout, after synthesis, so synthesis cannot
remove them. The gates and the ties are marked dont_touch, so that repair
neither removes nor sizes nor buffers them. The spare flops are not, because a
dont_touch flop stops the clock tree builder; repair removes no register, and
the layout's dont-use list leaves sg13g2_sdfrbp_1 as the only flop it may
choose.

Sign-off's checks stay as they are without an entry for the spares. A spare
gate drives nothing and its inputs are constant, so it adds no timing path,
no output and no state. A spare flop's Q reaches only the next chain
element's scan input, which the functional mode holds off by scan_en = 0, or
a scan output, which the proofs leave out, so the equivalence checks and the
RTL check see no difference. In the four-state run a spare flop is unknown
until the first edge of its clock and then holds 0, its D being on the low tie,
and it reaches no control output while scan_en is 0. The spare flops are clocked, so they add their
clock pins' power to the typical-corner figure, which the run record states
apart.

Antennas on a metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A metal-only change cannot add diodes, since diodes are base-layer devices.
The new wires of a claimed spare are repaired by metal bridges alone: the
global route's antenna repair with bridges only, and the detailed router's
own bridges, which take a long lower-metal run up to a higher layer next to
the gate. A spare within the spacing bound gives wires short enough for that.
Where a bridge cannot cure a net, its long run is split by gates whose input
is at least as large as the gate's, two spare inverters near the middle of the
run or a spare NAND2 with both inputs joined (0.957 um2 of gate), so that each
part stays within the ratio. The spare buffer is no cure, because its input
(0.213 um2) takes less than half the wire that an inverter's (0.484 um2) does. The strict antenna check of the GDS (section Antenna check) and
sign-off's antenna check judge the result.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO starts from a copy of the routed level and changes only the
metal and via layers, Metal1 to TopMetal2 and Via1 to TopVia2. Every cell,
fill cell included, keeps its master and place, and Cont, Activ, GatPoly,
the implants and the wells stay as they are. The procedure is:

1. Patch a copy of the respin's sources with the change (an RTL patch in
   ``eco/``) and synthesize it, to see which registers, gates and pins the
   new function needs.
2. Claim for each new gate the nearest unclaimed spare of its kind to the pins
   that it joins, and for a new register the nearest spare flop. Disconnect the
   claimed pins from the group's tie nets; the tie cells stay, with fewer
   loads or none. Disconnect the old pins that the change takes over.
3. Connect the claimed spares and the old pins to the changed nets, as the new
   function gives them. No cell is added, removed, moved or resized, and
   neither repair nor fill may run.
4. Remove the wires of every changed net, route them by an incremental global
   route and a detailed route, with every other net's wires kept, and with
   antenna repair by metal bridges alone. The router may still move another
   net's wire aside. A route that does so within 2 um of a claimed spare is
   taken back and tried again with the next spare of the kind, if one lies
   within 100 um more wire, and the try with the fewest moved nets is kept.
5. Prove the change. Sign-off's logic, timing, layout and decks groups run on
   the changed level, with ``[frozen]`` keeping ``base_layers``, ``pins`` and
   ``outline`` against the start, and the equivalence against the patched RTL
   with a bad twin that must fail. A claimed spare keeps its master and place,
   so it is no change to those three and needs no ``except`` entry.

A change must leave the registers that sign-off's workload reads as they are,
or come with a bench patch, because the layout group's power and IR checks run
the locked workload on the changed netlist.

A change inside the lane changes all four placed copies at once. It takes two
levels: the lane, changed by this procedure against the routed 2.0 lane, and a
top that starts from the routed 2.0 top unchanged, merges the changed lane's
GDS, reads its new views and keeps ``netlist``, ``base_layers``, ``pins`` and
``outline`` against the 2.0 top. Release 2.0 builds no such pair; its trial
changes the top alone.

The trial of this procedure is the level ``lsync_top_r2_trial`` (section
Trial metal-only change).

Top floorplan of the respin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps the floorplan of release 1.1 (section Floorplan, Top), its die of
3,370.08 x 1,693.44 um and every piece of it. Release 1.1's top reached
detailed routing with 26 gcell edges over the global router's adjusted
capacity. The 2.0 layouts change three things where the global routes of runs
018 to 025 showed the cause:

- The lane's configuration and time pins stand eight tracks apart
  (``pin_min_distance_tracks``). At two, the pin placer packed the 66
  configuration pins into 32 um beside the middle window, and every chain of
  the register bank ended within that width under each lane.
- TopMetal1, the one layer that crosses an SRAM row north to south, gets
  tracks at its wire pitch of 3.28 um with a 10% reserve
  (``track_pitches``). On the kit's 2.28 um tracks with a 30% reserve the
  router allowed one wire in each 7.2 um gcell column, and a register bank
  net in a lane data column overflowed it along the whole SRAM.
- The configuration chains of each lane end at 35, 55, 75 and 95 um under the
  lane in turn (``pipeline_lane_offsets``). All of them used to run east along
  one line 15 um under the lanes, where their last stages stood.

A clock channel and west strip 20 um wider (runs 019 and 022) removed the
edges in one build, but added about 600 repair buffers, and their extra rows
took 67 spare groups at 270 um, over the spares' area bound, so the floorplan
keeps its sizes. The global
routes of these builds vary by a few one-track edges between builds that
differ only in the spares' places (run 025 and its variants), and run 026
gives the figure of the release.

Trial metal-only change
~~~~~~~~~~~~~~~~~~~~~~~

The trial ``lsync_top_r2_trial`` shows on a copy of the routed 2.0 top that
the spares can be claimed with the base layers unchanged. Its RTL patch
(``eco/trial_spare/rtl.patch``) inverts one status bit of the register bank
and changes one register's reset value, and its layout stage makes the change
on spares alone by the procedure above. It passes sign-off's logic, timing,
layout and decks groups, with ``[frozen]`` keeping ``base_layers``, ``pins``
and ``outline``, and its routed netlist is proved equal to the RTL with the
trial's patch, with a bad twin that must fail. The function group is not run,
because the locked bench and model hold the released behaviour. The trial is
built by ``make RESPIN=r2 eco-trial``, outside ``make signoff``, and is not
shipped.

Targets of the respin
~~~~~~~~~~~~~~~~~~~~~

The targets are those of release 1.3 at 180 MHz (section Targets), with no
listed miss at either 2.0 level:

- SIGNOFF PASS for ``lsync_lane_r2`` and ``lsync_top_r2``;
- every own check (``make own-checks``): flat timing in both modes at both
  corners, skew in each domain and on every crossing within 0.6 ns at both
  corners, insertion within 5.1 ns, lane clock pins within 0.1 ns, the lane
  boundaries stand-alone against flat within 10 ps in both modes and at both
  corners, outline and channels, summed static IR drop within 3% per rail, the
  scan shift through every chain, the four-state run and the strict antenna
  check of both GDS;
- a global route with no gcell edge over capacity before detailed routing at
  both levels, and no router violation after it;
- the spare checks of both levels (section Spare cells), and spares in the
  netlist and the GDS that pass LVS;
- the top's placed cells without spares, their ties and fill at or below
  release 1.3's 19,286, and the typical-corner power of the top with its lanes
  at or below release 1.3's 173.9 mW plus the spares' own power;
- latency of 72 cycles on the 16 bring-ups at RTL and on both routed netlists
  at zero delay and with slow and fast layout delays, equivalence of each
  routed netlist with the patched RTL with a bad twin, and the reset sweep on
  the routed netlists in sign-off's bench;
- hand-off views of both levels read back against sign-off.

Code error run correction (releases 2.1 and 1.4)
------------------------------------------------

Releases 1.0.1 to 2.0 clear the run of errored octets in ``lane_rx`` at every
change of lane state, so four errored octets that span the change from WAIT to
ILAS (the /R/) or from ILAS to DATA leave the link up. *Ugento-LSYNC
interface*, section Code-group sync, ILAS and the data phase, counts the run
over WAIT, ILAS and DATA alike. The correction (``eco/error_run/rtl.patch``)
clears the run only when the lane's next state is CGS, which includes the
hold-off after a fall of ``sync_n``, so that a fourth consecutive errored octet
in any of WAIT, ILAS and DATA returns the lane to CGS. The lane takes two
octets a cycle, and the run starts with the first octet of WAIT also when that
octet shares its cycle with the fourth clean /K/ that ends CGS. No other count
or run of the interface is kept across states: the run of /K/ belongs to CGS
alone, and the ILAS checks are made once per multiframe. ``eco/error_run/model.patch`` gives the reference
model the same rule, and ``eco/error_run/tb.patch`` adds the bench test
``errors_run`` (*Ugento-LSYNC verification*, section Checks of releases 2.1
and 1.4).

The patches apply to a copy of release 2.0's patched sources, so both new
releases hold the SYSREF counter, the register port correction and this
correction, and their ports, registers, clocks, modes and latency are those of
release 2.0. Each release is a new layout of both levels:

========  =========  ======================================  ========================================
Release   Grade      Levels                                  Layout
========  =========  ======================================  ========================================
2.1       180 MHz    ``lsync_lane_r21``, ``lsync_top_r21``   ``make RESPIN=r21``, in ``build/r21/``:
                                                             release 2.0's settings and spare cells
1.4       200 MHz    ``lsync_lane_200_r14``,                 ``make GRADE=200 RESPIN=r14``, in
                     ``lsync_top_200_r14``                   ``build/grade_200/r14/``: the grade's
                                                             settings with release 2.0's TopMetal1
                                                             tracks, pipeline depths and lane pin
                                                             spacing, without spares
========  =========  ======================================  ========================================

In both releases the top's repairs keep only the latches out
(``sg13g2_dlh*`` and ``sg13g2_dll*``), as the lane's do, so hold repair may use
the delay cells ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``. The
settings are in ``flow/lane/respin_r21.tcl``, ``flow/top/respin_r21.tcl``,
``flow/lane/respin_r14.tcl`` and ``flow/top/respin_r14.tcl``; the settings of
earlier releases do not change, so their layouts rebuild as recorded. The
design files are ``designs/*_r21.json`` and ``designs/*_200_r14.json``, and the
sign-off configurations ``signoff/*_r21.toml`` and ``signoff/*_200_r14.toml``,
which include the locked limits of their grade. Their bench runs ``errors_run``
inside the ``errors_link`` run, since sign-off takes at most 12 runs.

Release 2.1's targets are those of the respin (section Targets of the respin),
with its cell and power figures measured against the same bounds. Release
1.4's are those of the grade (section Targets of the grade), with release
2.0's other targets where the grade has them: latency of 72 cycles on the 16
bring-ups at RTL and on both routed netlists, equivalence of each routed
netlist with the patched RTL with a bad twin, hand-off views read back against
sign-off, and a global route with no gcell edge over capacity. Both releases
also need ``errors_run`` and the model's test to pass on the patched sources
and to fail on the sources without ``rtl.patch``.

Boundary correction (releases 2.2 and 1.5)
------------------------------------------

``sysref_capture`` registers the boundary strobe ``mf_last`` from its
multiframe count, in the cycle before each boundary B_n, and recognizes an
aligning SYSREF edge one cycle after the input register captured it. In that
cycle ``aligned`` is still high, as the interface gives it (STATUS.ALIGNED is
0 from E_s + 1), and ``mf_last`` still counts the alignment that the edge
ends. In releases 1.0.1 to 2.1, when the input register captures the edge at
E_s = B_n - 1 of the alignment in force and the link would rise after that
B_n, ``sync_out`` raises ``sync_n`` at E_s + 1 and drops it again at E_s + 2.
*Ugento-LSYNC interface*, section Link start, rules 1 and 2, keep ``sync_n``
low while an alignment is in progress and let it rise only after a boundary
of the alignment in force.

The correction (``eco/aligning_edge/rtl.patch``) brings the aligning edge out
of ``sysref_capture`` as ``aligning_edge``, and ``sync_out`` takes a boundary
only in a cycle without one. The other outputs that ``sysref_capture`` derives
from its count, ``ct_start`` and ``phase_error``, already give way to the
aligning edge. ``aligned`` keeps the timing of STATUS.ALIGNED, and ``sync_n``
still falls after E_s + 2 where the link was up. The patch applies to a copy
of the sources of releases 2.1 and 1.4, so both new releases hold every
earlier correction. Their ports, registers, clocks, modes and latency are
those of releases 2.1 and 1.4. The bench patch ``eco/aligning_edge/tb.patch``
adds the test ``align_boundary`` (*Ugento-LSYNC verification*, section Checks
of releases 2.2 and 1.5), which the sign-off configurations of both tops run
inside their ``errors_align`` run. The reference model takes one alignment as
given and is told the boundary at which ``sync_n`` rises, so it holds no part
of this rule and needs no patch.

Each release changes the routed top of the release that it follows, and
keeps its lane:

========  =========  ======================================  ========================================
Release   Grade      Levels                                  Layout
========  =========  ======================================  ========================================
2.2       180 MHz    ``lsync_lane_r21``, ``lsync_top_r22``   ``make RESPIN=r21 eco-edge-count``, in
                                                             ``build/r21/lsync_top_r22/``: release
                                                             2.1's top, changed in metal with one
                                                             spare cell
1.5       200 MHz    ``lsync_lane_200_r14``,                 ``make GRADE=200 RESPIN=r14
                     ``lsync_top_200_r15``                   eco-edge-count``, in
                                                             ``build/grade_200/r14/lsync_top_200_r15/``:
                                                             release 1.4's top, changed with new cells
========  =========  ======================================  ========================================

Metal-only change of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary term of ``sync_n`` needs ``mf_last`` AND NOT the aligning edge.
The flop of ``mf_last`` has a free inverted output, Q_N, so one spare NOR2 of
``mf_last``'s inverse and the aligning edge gives the term. The aligning edge
is the D input of ``u_sysref.align``, which loads it. The stage
(``eco/aligning_edge/spares.tcl``, with the shared procedure in
``flow/eco/spares.tcl``) claims the free ``sg13g2_nor2_2`` with the least
distance to the pins that it joins, moves the strobe's functional loads to its
output and leaves the scan chain on the flop's own Q. It holds every other
net's wires while the changed nets are routed, and takes a route back and
passes over the spare when the router moves another net beside it.

The sign-off configuration ``signoff/lsync_top_r22.toml`` keeps the base
layers, pins and outline of release 2.1's top (``[frozen]``), and its goals
allow no cell added, removed, resized or moved and 5 rerouted nets: the NOR's
A input and output, the group's low tie, the aligning edge and ``mf_last``.

The spares' placement rule (section Full-layer respin (release 2.0), Spare
cells) holds for the base layers, which release 2.2 keeps, and ``make
RESPIN=r21 spare-checks`` judges it there. ``make RESPIN=r21
eco-edge-spares`` reports what is left for a later metal-only change, with
the claimed spare counted as logic.

Change of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's top holds no spares, so the change is a functional ECO on its
routed database by the procedure of every such ECO (section Register port
correction (release 1.3), Physical change and targets). The changed logic is
the D input of ``u_sync_out.sync_n``. ``signoff/lsync_top_200_r15.toml`` keeps
the ports, placement, pins, pin order, outline and clock tree of the start,
and ``make GRADE=200 RESPIN=r14 eco-edge-frozen`` writes its except list and
goals from the changed logic step.

Targets
~~~~~~~

The targets of releases 2.2 and 1.5 are those of releases 2.1 and 1.4 (section
Code error run correction (releases 2.1 and 1.4)), for the changed top with
the release's lane. Both releases also need ``align_boundary`` to pass on the
patched sources and to fail on the sources without ``rtl.patch``, in exactly
its cases that place the aligning edge one edge before the link's rise.
