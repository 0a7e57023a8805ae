Ugento-LSYNC design review
==========================

The plan was reviewed twice by reviewers who had no part in it, who were given
only the requirements and the plan, and who worked concrete cases through it
step by step. R1 to R18 come from the first review and S1 to S6 from the
second. T1 to T4 come from a review of the widened top floorplan of run 005,
which worked its numbers from the flow's scripts and the run records, and each
was checked against the placed and routed databases before it was fixed.
U1 to U8 come from a review of the redesigned floorplan by a reviewer who
had no part in it and was given only the requirements and the changed plan.
H1 to H5 come from a read of the integration notes, the hand-off flow, the
project's own checks and the records of runs 008 and 009, with one flat timing
report on the databases of release 1.0. Each was checked against the project's
own data before it was fixed. Every fix is in the specification. P1 to P4
come from a review of the register port correction of release 1.3, which
worked reset cases through the patched RTL at clk_dev periods of 5.555 ns and
5.0 ns. They are faults of the documents, and their fixes are in the interface
guide and the specification. Q1 to Q5 come from a review of the plan of the
full-layer respin (release 2.0) before its layout, and V1 to V7 from a review
of its spare cells and metal-only procedure by a reviewer who did not write
them, who worked an inverted status bit of the register bank, a changed
register reset value and a changed lane status bit onto the nearest spares of
the routed 2.0 top of run 020 and lane of run 021, with each new wire's length from the
layout and each changed path timed at 180 MHz at the slow and fast corners.
Every changed path kept at least 2.8 ns of setup slack and 0.21 ns of hold
slack. The last column
names the testbench run, check or layout run that covers each case, and the
state of the layout and sign-off runs is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Data was labelled by the receive multiframe in which its ILAS arrived.
       With a fixed path of 6 cycles and lane skews of 3 and 12 cycles, the
       /R/ of lane 1 lands in the next receive multiframe, so lane 1 is
       released one multiframe late with a latency of 89 cycles.
     - serious
     - SYNC~ rises only just after a receive boundary n, each lane sees it
       as ``link_sync_n``, and ILAS then starts at transmit boundary n+1 on
       all lanes.
     - bringup runs (seeds 1 to 4): 16 bring-ups with lane skews up to 31
       octets and SYNC~ delays of 1 to 12 cycles, latency 72 cycles and spread
       0 in each
   * - R2
     - SYNC~ could rise before the first SYSREF. Data then flows from about
       cycle 100, and a SYSREF at cycle 600 moves the counters and the divider
       by up to 15 cycles, so latency varies between bring-ups and exceeds 80
       cycles for shifts of 8 or more.
     - serious
     - SYNC~ stays low until the first SYSREF has aligned the divider and
       the counters of all lanes.
     - bringup run, seed 2: first SYSREF at cycle 5 and at cycle 600
   * - R3
     - A re-armed SYSREF one cycle early loaded the divider from 2 to 0, so
       clk_half pulsed twice 5.555 ns apart. The delay-buffer read data missed
       its register, and clk_qtr paths timed at 22.22 ns got one clk_dev
       period.
     - serious
     - A divider load may only lengthen a divided period. Both gates stay
       closed from the load until a whole divided period has passed, and from
       reset until the first alignment.
     - bringup_rearm run, re-armed SYSREF at -2 to +2 cycles in traffic; ``make
       check-clock-spacing`` (no two divided-clock edges closer than their
       period) in CI, and ``make check-clock-spacing-gates`` on the routed lane
       and top netlists without delays; gate level: sign-off's gatesim of the
       same runs. The spacing monitor is not run with layout delays.
   * - R4
     - rst_mgmt_n asserted 14 ns into a write to 0x0040 cleared the held
       address and data while the clk_dev side still saw the request, so 0
       was written to 0x0000. rst_dev_n in a read corrupted the read data in
       the same way.
     - serious
     - The held address, data, direction and read data have no reset and load
       only while the port is idle. No request is taken after either reset
       until both sides are idle.
     - resets run, each reset 0 to 8 cycles into an access, writes and reads of
       lane 3, then every register compared with the model
   * - R5
     - Every flip-flop resets to 0, so a SYSREF already high at reset release
       was taken for a rising edge. The block aligned to the reset release,
       and about half the bring-ups shifted latency.
     - serious
     - A rising edge counts only after a low sample since reset.
     - bringup run, seed 3: periodic SYSREF at 50% duty, high at the reset
       release
   * - R6
     - The delay-buffer SRAM lay across the lane's north edge. With Metal1 to
       Metal4 blocked over the macro and Metal5 taken by supply straps, the 20
       input nets had two 11 um side margins to pass through.
     - serious
     - The SRAM is turned along the west edge with its pins facing east, and
       the north edge holds the input pins only.
     - run 003, the lane's global route without overflow and its detailed
       route without violations, with the 20 input pins on the north edge
   * - R7
     - The SYSREF pipeline put receive boundaries 6 cycles after transmit
       boundaries, and the corner-turn write took 9 cycles, not 8. The latency
       came to exactly 80 cycles with no margin.
     - serious
     - Each lane's counter loads the SYSREF pipeline depth, so the boundaries
       coincide. The specification counts every stage, and the total is 72
       cycles.
     - every bring-up run (latency 72, spread 0 over 16 bring-ups); a run at
       TAPS = 10 is not made, because the testbench may not override parameters
   * - R8
     - The clk_qtr gate was placed in two places, and its sinks were listed as
       the SRAM columns only.
     - minor
     - One gate in the middle of the clock channel feeds the landing,
       rotation, bank and read registers and the SRAMs.
     - make check-clocks, which finds every clk_qtr sink behind the one gate
       (1,316 sinks in run 004), and the top's clock tree stage, which
       places the gate in the middle of the clock channel
   * - R9
     - At a cable delay that is not a multiple of 8, a word mixes two
       multiframes and ``out_time`` was wrong.
     - minor
     - ``out_time`` is the sample time of the first sample of its word.
     - delays run, cable delays 0, 3, 37 and 959 with block times checked
   * - R10
     - The data pins of both SRAM ports are interleaved over the whole width,
       so neither gearbox fits under one port.
     - minor
     - Both gearboxes run along the SRAM's pin edge.
     - run 001, lane placement picture with the gearboxes along the SRAM's pin
       edge
   * - R11
     - The kit has no SRAM view at the fast corner's temperature.
     - minor
     - The fast corner pairs the cells' fast_1p32V_m40C view with the SRAMs'
       fast_1p32V_m55C view.
     - sign-off's corners check of both levels, which read the pairing from the
       sign-off configuration
   * - R12
     - The clock trunk had a north-south leg on Metal5, which is horizontal.
     - minor
     - North-south legs run on TopMetal1 or Metal4.
     - the top's clock tree stage, which holds the trunk and H-tree nets to
       Metal4 to TopMetal1, with the routed trunk of run 004
   * - R13
     - SRAM inputs need up to 1.38 ns of hold at slow clock slews (0.64 ns at
       the fast corner).
     - minor
     - The clock slew at the macro pins is kept low and the inputs are padded.
     - sign-off hold at the slow and fast corners, both modes
   * - R14
     - At a ping-pong swap the last writes of the fill met the first reads of
       the drain.
     - minor
     - A set drains only after its last write has reached the macros.
     - workload run, every word of consecutive blocks
   * - R15
     - A lane that kept its link while another lane dropped SYNC~ would take
       /K/ for data.
     - minor
     - Each lane sees the block's SYNC~ and returns to code-group sync when it
       falls.
     - errors_link run, one lane losing code-group sync in the data phase
   * - R16
     - Leaving shift mode kept the scanned state of the divider, the alignment
       flag and the ping-pong control.
     - minor
     - Both resets are required after shift.
     - ``make check-scan`` shifts every chain of both levels, leaves scan mode
       with both resets low and brings the block up at 72 cycles on the routed
       lane and top netlists; ``make check-scan-bad`` fails on a top whose
       alignment flag has lost its reset
   * - R17
     - The 48-bit sample time wraps after about 9 days and restarts on
       alignment.
     - minor
     - None in the logic. The wrap is stated in the specification.
     - registers run, time preset near the end of the 48-bit count
   * - R18
     - A sample arriving after its read time returned data 1,024 samples old.
     - minor
     - The link delay window (22 cycles, PHY included) is stated, and a late
       sample sets a per-lane flag and is invalid.
     - errors_link run, link delay past the window (LATE set, ``bf_valid`` low)
   * - S1
     - A re-armed SYSREF that did not move the phase restarted the receive
       count under a live link while the write side kept its labels. Every
       later sample was 416 samples too old but marked valid.
     - serious
     - Every aligning SYSREF takes the link down, whether or not the phase
       moves. ``out_valid`` stays low until data of the new ILAS is released.
     - bringup_rearm run, re-armed SYSREF on the grid and off it, in traffic,
       during ILAS and with the link down
   * - S2
     - A bit error in the first /R/ failed the ILAS check but did not restart
       the link, which left that lane 32 samples out.
     - serious
     - A failed ILAS check, or two misplaced /A/ or /F/ characters with no
       correct /A/ between them, returns the lane to code-group sync, so
       SYNC~ falls.
     - bringup run seed 4 (corrupted first /R/), errors_link and errors_align
       runs (bad ILAS, misplaced /A/)
   * - S3
     - The corner turn dropped ``out_valid`` and sent stale words as valid.
     - serious
     - One valid bit per lane and block, cleared by any invalid word during
       the fill, drives ``bf_valid``, and ``bf_data`` is 0 while it is low.
     - errors_link run, invalid words in a fill give ``bf_valid`` low for that
       lane's part
   * - S4
     - SYNC~ could rise again before the transmitter had answered its fall,
       so a lane labelled an old ILAS.
     - serious
     - SYNC~ stays low at least 32 cycles after each fall, and each lane
       ignores its input for 40 cycles after it sees the fall.
     - bringup run seed 4 and errors_align run, SYNC~ dropped while a lane
       still receives old characters
   * - S5
     - rst_dev_n alone, asserted during a register access, hung the register
       port.
     - serious
     - The clk_dev reset state is synchronized into clk_mgmt. While it is
       active the internal request is withdrawn and the held access kept,
       and the access is issued again after the reset.
     - resets run, rst_dev_n alone during reads and writes, access in the first
       cycle after each reset
   * - S6
     - The 48-bit block time could change between the reads of its two
       halves.
     - minor
     - A read of BLOCK_TIME0_LO (0x0020) copies all four block times into a
       holding register.
     - registers run, block times read across block boundaries through the
       snapshot
   * - T1
     - The landing registers stood in the clock channel, but their only loads,
       the rotation multiplexers, stand along the whole bank channel, so each
       lane bit crossed set A once for each bank that it reached. Run 005 had
       1,157 nets across set A against about 540 usable TopMetal1 tracks.
     - serious
     - Each lane's data and valid registers stand in a band of the bank
       channel under the lane's output pins, which the lane spreads about
       10 um apart along its south edge. Each bit crosses set A once, straight
       down. The lane's time registers stay in the clock channel. With the
       registers moved but the lane's pins still bunched in 54 um, the global
       route still overflowed TopMetal1 by 752 over set A.
     - run 007, 568 nets across set A against 1,678 usable tracks (66%
       spare), global-route overflow 8, 0 router violations; make top-budget
   * - T2
     - About 320 nets run east-west under lane 0 to the register bank west of
       it (the time of lanes 1 to 3, the configuration bus, the register port),
       against about 304 tracks of the 80 um clock channel.
     - serious
     - Counted on run 007's placement: 387 nets under lane 0, and 391 usable
       Metal3 and Metal5 tracks at 100 um. The clock channel is 140 um, which
       gives 542 usable tracks. Keeping the block times by the lanes would
       have needed an RTL change after the freeze.
     - run 007, 387 nets under lane 0 against 542 usable tracks (29% spare);
       make top-budget
   * - T3
     - 6.0 um TopMetal2 straps fall under the 5.0 um spacing for wide metal,
       which left TopMetal2 no long signal track, and the bank straps took
       about 180 TopMetal1 tracks over each SRAM row.
     - minor
     - TopMetal2 straps are 4.0 um wide. The bank grid has Metal5 straps every
       40 um and TopMetal1 straps every 150 um, and 45 TopMetal1 straps cross
       set A.
     - run 007, the top's IR drop in sign-off and the summed IR check
   * - T4
     - clk_mgmt was matched to the 4 mm clk_dev path with 3 to 6 delay cells,
       which scale apart from wire, so after routing clk_dev came 0.4 ns later
       and shift hold failed by 0.253 ns in the register port.
     - serious
     - clk_mgmt runs beside the clk_dev trunk with the same repeaters and
       wire rule to a tap beside tap 0, which clocks the register port's
       clk_dev side, so only one delay cell is left. Shift hold is repaired
       again on the routed, extracted wires with both modes and both corners
       loaded.
     - run 007, clk_mgmt sinks 0.009 ns apart and shift hold +0.08 ns at the
       fast corner after the repair stage, and sign-off's slack check
   * - U1
     - The clk_qtr gate's enable, if it came from the southwest corner at the
       lanes' insertion, would have about 1.5 ns for 2.1 mm of wire, a slack
       of about -0.06 ns.
     - serious
     - No change. The enable comes from the last stage of a pipeline from
       ``top_clocks`` (``qtr_pipe``), which stands beside the gate on an
       H-tree tap. The specification now says so.
     - run 007, +3.38 ns setup at the slow corner from ``qtr_pipe[3]`` to the
       gate
   * - U2
     - Clusters near the root matched by a cell-only delay line would drift
       about 0.8 ns from the lanes at the fast corner, where wire and cells
       scale apart.
     - serious
     - No delay line carries the clusters. They hang on the far end of the
       H-tree (tap 0) like lane 0, and each tap has only one to five delay
       cells to trim it.
     - run 007, clk_dev sinks of the top within 0.098 ns at the fast corner;
       make check-clocks, flat at both corners
   * - U3
     - The top grid's feed and TopMetal2 strap size were not stated, and a
       grid fed from one edge would drop 20 to 40 mV.
     - serious
     - The specification states 4.0 um TopMetal2 straps, a VDD and a VSS
       strap in every 40 um over the whole die, fed along their length from
       the chip grid, and that fill must bring TopMetal1 and TopMetal2 to
       their 25% density.
     - sign-off's IR check of the top and make check-ir, summed per rail
   * - U4
     - The crossing budget counted TopMetal1 at its 2.28 um track step, which
       gives more tracks over set A than the 3.28 um wire pitch allows, and
       had no cut for each lane's share of set A.
     - minor
     - TopMetal1 is counted at 3.28 um, and each lane's part of set A is a
       cut of its own.
     - make top-budget: set A 61% spare, each lane's part 46% to 69%
   * - U5
     - The root-to-lane-pin length depends on the lane row's position, which
       no table fixed. Flush east it would reach 3.54 mm and about 2.65 ns.
     - minor
     - The lane row is centred over the SRAM row, as the sizes table now
       states.
     - run 007, root to lane pin 1.910 to 1.957 ns at the slow corner
   * - U6
     - The count under lane 0 leaves out the width of the trunk and H-tree
       wires, about 12 tracks.
     - minor
     - No change. With 12 tracks more the cut keeps 27% spare.
     - make top-budget, 387 nets against 542 usable tracks
   * - U7
     - The port budgets name no clock reference.
     - minor
     - No change. The specification counts port budgets from the mean clock
       arrival at the registers, which matches the PHY's insertion.
     - sign-off's sdc and slack checks
   * - U8
     - Several sizes did not add up: the lane row, the die height, the wire
       from a lane pin to its landing register and the synthesis count.
     - minor
     - The lane row is 2,834.88 um, the die height includes each piece's
       rounding to whole rows, the wire is about 330 um, and the 562
       synthesis buffers are named.
     - the specification's sizes and cell count tables
   * - H1
     - The top's flow, its stand-alone sign-off and its hand-off read lane
       views written from the router's extraction. Their clock-to-output was
       up to 92 ps early against the lane's extracted netlist, so the top's
       own slack and every hand-off arc through a lane rested on them.
     - serious
     - The views are written from sign-off's extraction of the routed lane,
       one corner a session, from the lane's constraints without driving
       cells. The views now agree with the lane's extracted netlist within
       2.2 ps. At the lane boundary, two causes of difference with flat
       timing were found. Flat timing dropped the coupling capacitance on
       the lane's output nodes, and now keeps it. The view lumps the 700 ohm
       and 86 fF wire behind the lane's scan_in[3] into the pin, which makes
       stand-alone shift setup 15 to 18 ps pessimistic on lanes 0, 1 and 3.
       Moving the scan input tree's root to its pin left router violations
       at the SRAM's middle pins, so that difference stays open.
     - make check-lane-views, check-lane-boundary and check-lane-extract
       (run 010)
   * - H2
     - The hand-off insertion table gave clk_qtr as 4.29 to 4.90 ns at the
       slow corner, because the latency report counted the path to the
       clk_qtr gate twice, and told the reader to ignore the row.
     - minor
     - The table is measured at every sink of each clock, from the clock's
       source port, and each generated clock is traced back through its
       gate once. The note is gone.
     - make handoff-check and make handoff-table (run 010)
   * - H3
     - No antenna check read the top's GDS across the lane edges. Sign-off
       sees each lane as an abstract without antenna values, and the kit's
       deck counts a gate as protected by a driver that only a higher metal
       joins.
     - serious
     - A stricter copy of the kit's antenna deck, made at run time, reads
       the top's and the lane's GDS as one of the project's own checks. The
       accepted ratio is stated in the specification.
     - make check-antenna and check-antenna-bad (run 010)
   * - H4
     - Flat timing, the clock report and the bring-up delay files read the
       kit's copy of the cells' Liberty (revision 0.1.4), while the flow and
       sign-off read the platform's (revision 0.1.3). One lane path took
       4.741 ns of data delay flat against 4.468 ns in the lane's sign-off.
     - serious
     - The whole difference is the Liberty revision. The SPEF's capacitance
       unit and linking from Verilog without LEF change nothing. Every timer
       reads revision 0.1.3, which the specification names.
     - make check-flat-timing (run 010)
   * - H5
     - The flat check accepted a level when most of its drivers carried
       parasitics, and passed with 2,203 unannotated drivers in each lane and
       2,617 in the top, so a loaded net without parasitics would pass.
     - serious
     - Only loaded nets are counted, each must be in its level's SPEF, and
       what is left out is listed by kind (unused Q_N outputs, unloaded SRAM
       read bits and ports). A SPEF with one loaded net removed fails.
     - make check-flat-timing and check-flat-timing-spef-bad (run 010)
   * - P1
     - A write with clk_dev at 5.555 ns or 5.0 ns, its edges 0.1 ns after
       those of clk_mgmt. ``reg_ack`` rises at 450 ns and a 2 ns rst_mgmt_n
       pulse starts at 455 ns, while ``reg_ack`` and ``reg_req`` are both
       high. ``reg_ack`` falls at once, so you never sample it high. The
       write was performed once and is not acknowledged, which is N. The
       specification's rows for rst_mgmt_n and for both resets in the
       acknowledge cycle give A, and the interface guide says never
       acknowledged.
     - moderate
     - Text. The acknowledge cycle starts at the first edge after ``reg_ack``
       rises, when you have sampled it. rst_mgmt_n, alone or with rst_dev_n,
       asserted between the rise of ``reg_ack`` and that edge gives N with
       the access performed once. A write then leaves the new value, or the
       reset value with both resets.
     - make eco-port-sweep: rst_mgmt_n alone and with rst_dev_n in the
       cycle in which ``reg_ack`` rises, in each width band from 2 ns to
       75 ns at 0.1 to 19.9 ns into the cycle; a cut write whose
       ``reg_ack`` rose before the reset must hold its new value, or the
       reset value with both resets (run 017, both clk_dev periods)
   * - P2
     - The interface guide states no rule for ``reg_req`` while rst_mgmt_n
       is asserted, and the outcome table assumes that you lower it. With
       the clocks and reset of P1 and ``reg_req`` held high, the write is
       performed at 397.3 ns, ``reg_ack`` falls at 455 ns, the port takes the
       same request again at 550 ns and performs it again at 597.3 ns, and
       acknowledges it at 650 ns. A write to SYSREF_ARM or to a W1C field is
       then performed twice with one acknowledge.
     - moderate
     - Text in the interface guide, section Resets. You must lower
       ``reg_req`` while rst_mgmt_n is asserted. A request that is still
       high when the reset ends is taken as a new access.
     - make eco-port-sweep: rst_mgmt_n with ``reg_req`` held high through
       it, in every cycle up to the one after ``reg_ack`` rises and in each
       width band; the access must be acknowledged once after the reset,
       with the written value in the register or the register's value as
       the read data, and no ``reg_ack`` without a request (run 017, both
       clk_dev periods)
   * - P3
     - The interface guide says that the read data loads only while the
       port is idle. A read at 5.555 ns with a 2 ns rst_dev_n pulse 0.05 ns
       before the edge at which ``reg_ack`` would rise loads ``reg_rdata``
       with the read performed before the reset at 450 ns, while
       ``reg_ack`` is low. The read is performed again, and ``reg_rdata``
       takes the value after the reset at 590 ns together with
       ``reg_ack``. The value at the acknowledge is right.
     - minor
     - Text. ``reg_rdata`` has no reset. It is valid while ``reg_ack`` is
       high and can change while an access waits for its acknowledge.
     - make eco-port-sweep: rst_dev_n reads in the waiting and acknowledge
       cycles, each width band; ``reg_rdata`` is judged only at the
       acknowledge, where it must hold the read's value (run 017, both
       clk_dev periods)
   * - P4
     - The interface guide's row for an access in flight when rst_dev_n
       asserts says that it is performed again after the reset. An access
       that the clk_dev side had not yet taken, for example one reset in
       the request rising cycle, is performed for the first time.
     - minor
     - Text. The access is performed once after the reset ends, and any
       performance before the reset is undone by it.
     - make eco-port-sweep: rst_dev_n in the request rising cycle, each
       width band; the access must be acknowledged after the reset with the
       value of a single performance after it (run 017, both clk_dev
       periods)
   * - Q1
     - Spares in the netlist grow the lane's die past the locked goal. The
       floorplan sizes the core from the netlist at 52%, and with 3% of spares
       in the synthesized netlist the die becomes 701.76 x 1,047.06 um
       (734,785 um2), over the 733,000 um2 bound.
     - serious
     - The lane keeps release 1.3's die. The floorplan measures the netlist
       without spares, and the spares are created after global placement.
     - the floorplan of every 2.0 lane build, 693.60 x 1,035.72 um at 51.8%
       (runs 018 to 026), and sign-off's goals check on ``lsync_lane_r2``
       (run 026)
   * - Q2
     - No stated option for the spare flops passes as the project stood. A
       flop with a tied clock stalls its chain, one outside the chains fails
       the floorplan check's rule that every scan flop is on a chain, and a
       chain of their own adds scan pins.
     - serious
     - Each spare flop is clocked from the clk_dev tree and created before
       stitching, so the stitch puts it into the chain of that tree. The
       scan ports and pin lists stay as they are.
     - the scan shift run through every chain and sign-off's scan check on
       both 2.0 levels (run 026)
   * - Q3
     - A cell and power bound that counts spare ties cannot hold. Every tied
       pin has its own tie cell since run 008, and spare groups at the top
       would add about 1,300 ties. The census quoted mixed release 1.1's
       total with run 007's breakdown, and ``make census`` read release
       1.0.1's top.
     - serious
     - Spares and their ties are counted apart, a group's tied pins share two
       ties, the bound is 19,286 placed cells on the 2.0 top's census, and
       power is bounded by 173.9 mW plus the spares' own power.
     - the census of the 2.0 top, ``make RESPIN=r2 census`` (run 026)
   * - Q4
     - ``make signoff`` could never pass at 2.0. It built releases 1.1 and 1.3
       at 180 MHz, which keep the lane boundary miss, and all four releases
       take about 7.7 hours.
     - serious
     - ``make signoff`` builds the releases that ship, 2.0 at 180 MHz and 1.3
       at 200 MHz. The superseded releases keep their own targets, and
       ``make rebuild-1.3`` rebuilds run 017's layouts and compares their
       checksums.
     - the release run and the rebuild of run 017's layouts (run 026)
   * - Q5
     - The spares are checked only by distance and a paper review. The port
       ECO routed only because its gates took removed cells' places and
       kept their wires, and a metal-only change has neither, nor can it add
       antenna diodes.
     - serious
     - A trial metal-only change on a copy of the routed 2.0 top, routed with
       cell and diode insertion off and proved with ``[frozen]`` keeping
       ``base_layers``, ``pins`` and ``outline``.
     - the trial's sign-off of the logic, timing, layout and decks groups
       (run 027)
   * - V1
     - The spare check fails on both routed levels. At the top, 24 logic cells
       lie more than 280 um from the nearest spare inverter, up to 360.4 um
       (``load_slew9251`` at 1,054.56, 1,687.77 um), and 22 to 27 cells for
       every other kind, up to 359.5 um. All 24 are buffers that the layout
       stages insert after global placement (repair, hold repair, the clock
       tree and the scan trees), while the spots are chosen from the cells
       present at scan stitching. Eleven stand in the north strip, nine in the
       bottom row of the south strip and four at the east edge. In the lane,
       ``rebuffer2200`` is 111.5 um from the nearest group's inverter but 150.4
       um from its flop, over the 150 um bound. The cells of a group stand in a
       row east of the spot, and the flop's centre lies a median 28.5 um east
       of it (up to 101.9 um away at the top), which the 20 um allowance for
       legalization leaves out. A later lane build puts a hold buffer
       (``hold4084``) 166.6 um from a spare flop.
     - serious
     - Each group stands in one row centred on its spot with the flop in the
       middle, and the top-level ports count as cells when the spots are
       chosen, because repair and the trees later put buffers beside them. The
       area bound leaves no room for groups added after hold repair.
     - ``make RESPIN=r2 spare-checks`` and its bad twins on both routed levels
       (run 026)
   * - V2
     - The trial inverts one status bit of the register bank and leaves out the
       function group because the locked bench holds the released behaviour.
       The layout group's power check still runs the locked workload on the
       trial's routed netlist and fails when that run fails, and the IR check
       takes its power from it. In traffic the workload reads STATUS every 200
       clk_dev edges and expects bit 0 (``aligned``) at 1. With STATUS bit 0
       inverted, as in the first case of this review, every such read is a
       bench error, so the power and IR checks fail and the trial cannot pass
       its layout group.
     - moderate
     - The trial inverts ERRORS bit 0 (``SYSREF_PHASE``) and changes SCRATCH bit
       0's reset value, which the workload does not read. The specification
       asks that of every metal-only change, or a bench patch with it.
     - sign-off's layout group on ``lsync_top_r2_trial``, with the power and IR
       checks on the locked workload (run 027)
   * - V3
     - Step 5 of the metal-only procedure lists the claimed spares under
       ``except`` in ``[frozen]``. With ``keep`` at ``base_layers``, ``pins``
       and ``outline``, a claimed spare keeps its master and place and is no
       change. Its name in ``except`` then matches nothing that changed, which
       fails the ``listed`` item of sign-off's frozen check. Claiming
       ``spare_56_inv2`` for the STATUS bit is one case.
     - minor
     - Text. A change that keeps the base layers has no ``except`` list.
     - sign-off's logic group on ``lsync_top_r2_trial``, frozen check (run
       027)
   * - V4
     - A metal-only change in the lane, for example lane STATUS bit 0
       (``cgs_done``) inverted on ``spare_24_nand2``, changes all four lanes at
       once because they are one placed block. The plan has no level that ships
       it. The top's GDS merges the routed 2.0 lane's GDS, and the top's
       synthesis and every top layout stage depend on the lane's LEF and
       Liberty views, which are written again from the changed lane's
       extraction. Pointing the top at the changed lane rebuilds the top from
       synthesis whenever any figure of those views differs, which changes the
       top's base layers. Keeping the top as it is ships the old lane.
     - moderate
     - Text. The specification gives the two levels of a lane change, a lane
       level and a top that starts from the routed 2.0 top unchanged. Release
       2.0 builds no lane change, so neither level exists yet.
     - not run; a lane change's first use must build both levels
   * - V5
     - Where metal bridges cannot cure a new wire, the plan puts the group's
       spare buffer beside the gate. The long wire then ends on the buffer's
       input, whose gate area in the kit's LEF is 0.2132 um2, against 0.4836
       um2 for the inverter and 0.4784 um2 for each NAND2 input. A wire that
       fails at an inverter input carries more than 96.7 um2 of unprotected
       metal (about 484 um of 0.2 um wire) and reads at least 454 at the
       buffer, against the accepted 200. The AOI21 input (0.2418 um2) and the
       flop's D (0.2262 um2) reach 200 at about 242 um and 226 um of such wire,
       less than the top's 280 um bound.
     - moderate
     - Text. A net that no bridge cures is split by two spare inverters or a
       spare NAND2 with both inputs joined. The spare buffer serves drive
       strength only.
     - the strict antenna check and sign-off's antenna check of the trial (run
       027)
   * - V6
     - Every spare flop is on the clk_dev tree (59 of 59 at the top, 36 of 36
       in the lane). At the top, 1,308 of the 2,630 logic registers are on
       clk_qtr and 92 on clk_mgmt, and in the lane 82 are on clk_half. A
       correction that needs one more register in the corner turn, or on the
       clk_mgmt side of the register port that release 1.3 corrected, must move
       a spare flop's clock pin to another tree in metal. Its chain then
       changes tree without a lockup latch, which the Test section forbids, and
       metal cannot add a latch.
     - moderate
     - None. Spare flops on the tree of their nearest register were built in
       run 023: the clk_qtr tree then reached spares at the die's edges, its
       insertion rose by 0.29 ns at the slow corner and hold repair added
       about 600 buffers. The spare flops stay on clk_dev, and the
       specification says that a correction that needs a new register on
       another tree takes a full-layer change.
     - run 023 (the trial of spare flops on every tree)
   * - V7
     - The specification says that in the four-state run a spare flop stays
       unknown after reset because its reset is tied off. Its D is on the
       group's low tie, so with scan_en at 0 it loads 0 at the first clk_dev
       edge and is known from then on.
     - minor
     - Text. A spare flop is unknown until the first edge of its clock and then
       holds 0.
     - the four-state run on both routed 2.0 netlists (run 026)
