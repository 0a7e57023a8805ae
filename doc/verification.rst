Ugento-LSYNC verification
=========================

The block is verified at its ports by one self-checking testbench,
``lsync_tb``, which is written from *Ugento-LSYNC interface* and reads no
signal inside the design. It drives the four lanes from a JESD204B
transmitter model for each lane, runs the register port from a host model on
clk_mgmt and compares every word on the beamformer port with a reference
model of the delay buffer, the filter and the corner turn. A register model
follows every access. The same bench is the lane's bench in sign-off, with
``dut.u_lane0`` as the lane, so tests that need one lane use lane 0.

A separate monitor checks the spacing of the divided clocks, which cannot be
seen at the ports. It reaches inside the design and is not part of the
sign-off bench.

Running the bench
-----------------

Each run is selected by ``+test`` and ``+seed``, and ends with ``BENCH PASS``
or ``BENCH FAIL``. You run them all with these targets:

==============================  ===================================================================
Target                          Runs
==============================  ===================================================================
``make sim-bench``              the 12 runs in Verilator, from reset
``make sim-bench-random``       the same runs from random register and memory contents, with three
                                seeds of the random fill
``make check-clock-spacing``    the divided-clock spacing monitor on the re-alignment run, in the
                                simulator (``check-clock-spacing-gates`` on the routed netlists)
``make bringups``               the 16 bring-ups of the ``bringup`` runs at RTL and on the routed
                                netlists, with and without layout delays
==============================  ===================================================================

Set ``BENCH_BUILD`` to keep the build and the logs in a folder of your own.
A short four-state bring-up, in which no control output may be unknown once
reset has acted, uses the same bench with ``+test=fourstate``. Its target is
in ``tools/sim.mk``.

Runs
----

=========================  ==================================================================  ===========
Run                        Checks                                                              Time (s)
=========================  ==================================================================  ===========
``bringup`` seeds 1 to 4   16 bring-ups with random lane skew and reset-to-SYSREF phase, the   0.7 each
                           cases of findings R1, R2 and R5, and resets at any phase of the
                           multiframe. The lane's bench also checks ``out_first``, the output
                           edges, ``out_time`` and the configuration bus of a second lane
                           outside the design (see `Mutants`_)
``bringup_rearm`` seed 5   re-armed SYSREF edges at -2 to +2 edges from the grid in traffic,   1.4
                           then at 4, 8 or 12 edges while the link is down and during ILAS,
                           with the block times after each
``workload``               four blocks of sustained traffic with a fractional-delay filter     0.4
                           on every lane, ``samples_per_lane_cycle``
``resets``                 each reset alone in traffic, an access in the first cycle after     2.4
                           each, either reset 0 to 8 cycles into an access (R4), rst_dev_n
                           pulses of 0.2 to 3 ns while reg_req is held after an acknowledge
                           with the bus changed, 40 ns rst_dev_n pulses after an acknowledge
                           with reg_req lowered at once and a read next, rst_mgmt_n
                           cutting a write at 0 to 60 ns with the bus changed at once,
                           rst_dev_n 0 to 12 edges after a SYSREF edge, and the block times
                           of block 0 after the resets
``registers``              reset value, access type and side effect of every register,         3.1
                           block times from block 0 on and across a block boundary, and
                           sample times that wrap
``delays``                 cable delays of every residue modulo 4 up to 959, the longest at    1.4
                           zero link delay, changes in traffic, writes of the value already
                           held, and lane parts that start on the edges of a data phase,
                           filtered with every tap in use
``coefficients``           coefficient commits in traffic and a shadow write while a commit    0.7
                           is pending
``errors_link``            code errors, every ILAS check on every lane, every bit of every     2.0
                           checked configuration field inverted alone on lane 0, the
                           configuration of a failed ILAS, one lane losing code-group sync,
                           late lanes, and link delays one octet either side of the late
                           threshold at cable delays of every residue modulo 4
``errors_align``           misplaced control characters, each unexpected control character     0.9
                           alone, an octet slip and SYSREF edges that do not align
=========================  ==================================================================  ===========

``make sim-bench-misses`` runs the one listed miss, ``ack_reset`` with
rst_dev_n pulses of 0.2 to 3 ns. It fails on the released design with 23
errors: the port performs the write again after the reset, takes the read
while it does, and acknowledges the read with the previous read's data. With
fixed pulses (``+ack_reset_width_ns``) the same run fails at 4 to 7 ns and
passes at 8, 9, 10, 20 and 40 ns. The interface therefore asks for pulses of
at least 40 ns (*Ugento-LSYNC interface*, section Register port, Resets), and
the ``resets`` run drives the same sequence with 40 ns pulses, since sign-off
takes at most 12 runs. The miss is listed in ``signoff/pending`` under the key
``bench-ack-reset`` until the port is corrected by an ECO.

The 12 runs take about 15 s together in Verilator, against the 40 s that
sign-off allows. The times of ``delays`` and ``errors_link`` are scaled from
their earlier figures by simulated time (187 and 243 us, up from 181 and
210 us), because the machine was loaded when their newest checks were run.
Every bring-up run prints ``latency_cycles`` 72 and
``latency_spread_cycles`` 0, and the workload run prints
``samples_per_lane_cycle`` 2.000.

Rules the bench applies
~~~~~~~~~~~~~~~~~~~~~~~

The interface document leaves a few outcomes open, and the bench accepts each
outcome that it allows:

- Words that leave a lane from the request of a CABLE_DELAY write until 24
  edges after its acknowledge are not compared, because the document does not
  say how many words are in flight. A word leaves at most 24 edges after its
  first sample is read, so every later word must use the new delay.
- A failed ILAS is taken as received, so ILAS_CONFIGn must hold its octets.
- Configuration bits outside the listed fields are neither checked nor summed
  into FCHK, and must read back as sent.

Weaknesses of the bench
~~~~~~~~~~~~~~~~~~~~~~~

The bench is locked, so these stay until it may change:

- The interface settles that a CABLE_DELAY write of the value held has no
  effect and what BLOCK_TIMEn holds when word 0 of a block is invalid, but the
  bench still accepts either outcome of both.
- A block whose lane's LANE_ENABLE changes while the block fills is not
  judged.
- ``errors_link`` passes the link delays of two restarts as assignment
  patterns of random draws (``tb/lsync_tests.svh`` lines 1295 and 1302). A
  probe of the same form compiled by Verilator 5.046 gave the first draw of a
  pattern its value and every later draw 0, and the four-state simulator
  drew each. In the Verilator runs (``make sim-bench`` and sign-off's bench)
  lane 1 therefore restarts at link delay 0 when lanes 2 and 3 are late, and
  lanes 2 and 3 restart at 0 in the restart after it. The run checks the link
  at those delays, not at random ones.

Divided-clock spacing
---------------------

No divided clock may have two rising edges closer than its own period (design
review finding R3). ``make check-clock-spacing`` runs the bench in the
simulator under a wrapper, ``clock_spacing_tb``, that watches
``u_clocks.u_clk_qtr_gate`` and the ``u_clk_half_gate`` of every lane by
hierarchical reference, and runs the ``bringup_rearm`` run. At every rising
edge of a divided clock the monitor checks that:

- the edge is at least 4 clk_dev periods (clk_qtr) or 2 (clk_half) after the
  previous one;
- no edge falls 8 to 11 edges after an aligning SYSREF edge, and every edge
  from 12 edges on is in the new phase;
- no edge comes between a reset and the first alignment, apart from the first
  8 edges, which the lanes need to see their own reset.

The check also fails when a clock pulses fewer than 100 times, or when the run
lacks a re-alignment at any one of -2, -1, 0, 1 and 2 edges from the grid.
The check and its strict twin below run in CI and take about 6 s together,
most of it the build. ``make check-clock-spacing-gates`` runs the same monitor
on ``build/lsync_top/final.v`` with ``build/lsync_lane/final.v``, without
delays, where it watches the clock gate cells of the netlists (design review
finding R3). It needs the routed top, so it is not part of CI, and it passes
with the same pulse counts as the RTL. The spacing under layout delays is not
checked by the monitor. The bring-ups with delays below run through the same
divider loads at reset and at the first alignment, but not through re-armed
SYSREF edges.

The result of the re-alignment run, with spacings in clk_dev periods:

===========================  ==========  ===============  =======
Clock                        Pulses      Closest edges    Limit
===========================  ==========  ===============  =======
clk_qtr                      7,159       4                4
clk_half, each of 4 lanes    14,314      2                2
===========================  ==========  ===============  =======

The run has seven re-alignments, at 2, 0, -1, -2 and 1 edges from the grid in
traffic and at 8 edges both while the link is down and during ILAS, and
passes. ``make check-clock-spacing-strict`` runs the same build with the limit
one period too long (``+spacing_extra=1``). The monitor then reports a
violation at every edge (64,375 in all), and the target passes only because
the monitor fails. The netlist run fails in the same way with that limit.

Clock insertion and crossing skew
---------------------------------

Sign-off times each level alone, so ``make check-clocks`` measures the clock
insertion and the skews of the clk_dev family on the whole design. It links the
top's netlist with the lane netlist in all four lane instances and reads each
level's extracted SPEF, the lane's once for each instance. A level is read from
sign-off's netlist and SPEF when sign-off's copy of the DEF equals the level's
final DEF, as the flat timing reads it, and otherwise from the final netlist and
SPEF of the layout flow. The limits are those of the clock distribution in
*Ugento-LSYNC specification*. Each corner (slow_1p08V_125C and
fast_1p32V_m40C) is measured in a session of its own, and the script stops if
that session holds more than one scene or a library of another corner. With
both corners loaded, a generated clock's source latency can be taken from the
other corner.

A sink is a flop or an SRAM clock pin. Clock gates and lockup latches are not
sinks. Every figure uses the late arrival of the rising edge without derates.

==========================  ==================================================================
Figure                      Measured as
==========================  ==================================================================
insertion                   arrival at each sink from its clock port, the worst with its sink
skew within a domain        latest minus earliest sink of clk_dev, clk_half, clk_qtr and
                            clk_mgmt, with both sinks
crossing skew               capture minus launch for every register pair between clk_dev and
                            clk_half or clk_qtr, each direction apart, with the number of pairs
                            and the worst pair
lane clock pins             arrival at the first cell on each lane's clk_dev net, and the
                            spread of the four
==========================  ==================================================================

The pairs are found by walking the functional inputs of every divided-clock
sink back to the registers that launch them, and its outputs forward to the
registers that capture them. Scan inputs are not followed. Asynchronous resets
count, because their recovery and removal are timed against the capturing
clock. A path between clk_half and clk_qtr would be listed as well, but the
lanes never see clk_qtr and the top never sees clk_half, so none is found.

The check fails when a figure is over its limit, when one of the four
crossings with clk_dev has no pair, and when a level has no extracted SPEF of
its final database. In the last case the figures are still written, from the
latest layout stage with estimated parasitics, which is useful while the top is
laid out. To keep the report as a run record, you give the run number and the
commits that the flow built each level from::

   make check-clocks CLOCK_RUN=008 CLOCK_LANE_COMMIT=1d811e4 CLOCK_TOP_COMMIT=0017463

This writes ``runs/008_clock_report.txt``, whose header names the commit of
the generator and each database with its commit. Without the two commits the
header names the last commit before each database was written. Without
``CLOCK_RUN`` the report stays in ``build/checks/clock_report.txt``.

``make check-clocks-bad`` passes only if two bad inputs fail: constraints
without clk_qtr must fail on the missing domain and crossings, and constraints
that add 0.8 ns to the driver of ``u_lane3/clk_dev`` must fail on the lane pin
spread, the clk_dev skew and the clk_dev to clk_qtr skew.

Run 011 (``runs/011_clock_report.txt``), the signed-off ECO'd top of release
1.1 with the lane of the same run, meets every limit at both corners, in ns:

==================================  ===============  ===============
Figure                              slow_1p08V_125C  fast_1p32V_m40C
==================================  ===============  ===============
largest insertion                   2.967            1.258
skew in clk_dev                     0.163            0.078
skew in clk_half                    0.152            0.065
skew in clk_qtr                     0.133            0.060
skew in clk_mgmt                    0.049            0.017
clk_dev to clk_half, 208 pairs      0.068            0.053
clk_half to clk_dev, 288 pairs      -0.085           -0.058
clk_dev to clk_qtr, 2,022 pairs     0.196            0.065
clk_qtr to clk_dev, 622 pairs       -0.164           -0.048
spread of the lane clock pins       0.030            0.009
==================================  ===============  ===============

The reports of the earlier releases are ``runs/009_clock_report.txt`` and
``runs/010_clock_report.txt``.

Timing views, flat timing and antennas
--------------------------------------

These checks hold the top's stand-alone timing to flat timing and read the
merged GDS for antennas. All of them run in ``make own-checks``, and each has a
bad twin that must fail.

=============================  ===================================================  ===================================
Target                         Checks                                               Bad twin
=============================  ===================================================  ===================================
``check-lane-extract``         the extraction that the lane views are written       one capacitance changed by 1%
                               from equals the lane's whole sign-off run's, line
                               for line
``check-lane-views``           each lane view against the lane's netlist and        one arc of the slow view 20 ps late
                               parasitics, per port, in both modes at three
                               corners: output arrival and input setup and hold
                               slack within 5 ps
``check-lane-boundary``        the top's stand-alone worst setup and hold slack     every clock-to-output arc 20 ps late
                               through each lane's inputs and outputs against
                               flat timing, within 10 ps
``check-flat-timing``          flat setup and hold in both modes at both corners,   a SPEF of other names, and a lane
                               and every loaded net of both levels in its           SPEF without one loaded net
                               level's SPEF                                         (``check-flat-timing-spef-bad``)
``check-antenna``              the kit's antenna deck, with a driver counted only   a gate wire of 600 um whose driver
                               from the layer that joins it, on the top's and       joins only on Metal3, and a report
                               the lane's GDS                                       cut short
=============================  ===================================================  ===================================

``check-lane-boundary`` fails on the released and the ECO'd top. Shift-mode
setup through the lanes' ``scan_in`` pins reads up to 19.8 ps (slow, 3 paths)
and 10.6 ps (fast, 2 paths) more pessimistic stand-alone than flat, because
the lane's Liberty view lumps the 700 ohm, 86 fF wire behind ``scan_in[3]``
into the pin. Sign-off passes both levels, but ``make own-checks`` and ``make
signoff-1.1`` end with this failure. It is listed in ``signoff/pending`` under
the key ``check-lane-boundary``. The 200 MHz grade buffers each scan input at
its pin, and its lane boundaries agree with flat timing within 8.2 ps in every
mode and corner (run 015). The margin left is 1.8 ps, on lane outputs in
``func`` at the slow corner, where the lane's clock pin lumps its own wire in
the view (72 fF in the grade, 52 fF at 180 MHz) and moves every figure at
that corner by about 3 ps.

Flat timing reads each level's netlist and SPEF, the lane's once for each
instance with its coupling capacitance kept. Nets that carry no load are left
out of the parasitics count and listed by kind: the unused Q_N outputs of the
scan flops, the SRAM read bits that nothing reads, and unread input ports.

ECO checks of release 1.1
-------------------------

The SYSREF counter ECO (*Ugento-LSYNC specification*, section ECO: SYSREF
edge counter) is checked on the patched RTL and on the ECO'd netlist. Each
target has a bad twin that must fail.

==================================  ======================================================  ===============================
Target                              Checks                                                  Run 011
==================================  ======================================================  ===============================
``eco-sysref-model``                the model's tests with the counter                      pass
``eco-sysref-bench``                the 12 bench runs on the patched RTL                    pass
``eco-sysref-mutants``              sign-off's mutants on the patched design                every mutant of the new logic
                                                                                            killed
``eco-sysref-equivalence``          the ECO'd netlist against the patched RTL, scan off     pass
``eco-sysref-bringups``             16 bring-ups on the ECO'd netlist at zero delay         pass, 72 cycles
``eco-sysref-bringups-delays``      the same with slow and fast layout delays               pass at 72 cycles (run 012, after
                                                                                            the delay file fix)
``eco-sysref-scan``                 every chain shifts, one chain 16 flops longer           pass
``eco-sysref-fourstate``            no control output unknown after reset                   pass
==================================  ======================================================  ===============================

``make eco-sysref-verify`` runs the netlist checks but the bring-ups with
delays, which take about an hour.

Checks of the 200 MHz grade
---------------------------

The grade of release 1.2 (*Ugento-LSYNC specification*, section 200 MHz
grade) runs every check of this guide with ``make GRADE=200``, at a 5.0 ns
clk_dev period. Its lane is the RTL of ``rtl/`` and its top the patched RTL of
release 1.1, so its top-level bench is the patched bench, as for the ECO. Two
more targets check its routed netlists, each with a bad twin that must fail:

==================================  ======================================================  ==============================
Target                              Checks                                                  Bad twin
==================================  ======================================================  ==============================
``grade-equivalence-lane``          the routed lane against ``rtl/``, scan off              one NAND turned into a NOR
``grade-equivalence-top``           the routed top against the patched RTL, the lanes at    one NAND turned into a NOR
                                    their pins through the grade's slow lane view
``grade-bringups``                  the 16 bring-ups at RTL and on both routed netlists     results of another latency
                                    with and without layout delays, at 72 cycles
==================================  ======================================================  ==============================

``make GRADE=200 grade-checks`` runs the three, and ``grade-checks-bad`` the
twins. The bring-up table of the grade is the generated file
``doc/bringup_results_200.rst``:

.. include:: bringup_results_200.rst

Checks of release 1.3
---------------------

The register port correction (*Ugento-LSYNC specification*, section Register
port correction (release 1.3)) is checked on the patched sources, which hold
release 1.1's SYSREF counter as well, and on each grade's ECO'd routed top.
The bench patch adds the ``reset_sweep`` test, and the sign-off configuration
of each ECO level runs it and the locked ``ack_reset`` run inside its
``resets`` run, so that sign-off's bench, gate simulation and mutants see
both. ``make signoff-1.3`` runs every target below at both grades but
``eco-port-ack-reset``, which ran in run 017's clone at e2e7cb8 once the run
had ended, and passed at both periods.

==================================  ======================================================  ==============================
Target                              Checks                                                  Bad twin
==================================  ======================================================  ==============================
``eco-port-ack-reset``              the locked bench's ``ack_reset`` run on the patched     ``make sim-bench-misses``: the
                                    RTL at 5.555 ns and 5.0 ns                              same run on the released port
``eco-port-sweep``                  ``reset_sweep`` seeds 1 and 2 on the patched RTL at     ``eco-port-sweep-bad``: the
                                    both periods                                            same runs on the released port
                                                                                            must fail with one of its
                                                                                            known misses
``eco-port-frozen-check``           the except list and goals of the configuration          a list without one removed
                                    against the changed logic report                        cell
``eco-port-checks``                 the ECO'd routed top against the patched RTL, and the   ``eco-port-checks-bad``: one
                                    16 bring-ups at RTL and on the ECO'd netlist at zero    NAND turned into a NOR
                                    delay and with slow and fast layout delays, at 72
                                    cycles
==================================  ======================================================  ==============================

The reset sweep drives rst_dev_n, rst_mgmt_n and both, overlapping, in five
width bands (2 ns, above 2 ns and below one clk_dev period, up to one clk_mgmt
period, about 1.5 and about 3.5 clk_mgmt periods), started at a random time
in every clk_mgmt cycle of a write and of a read handshake, from the cycle in
which ``reg_req`` rises to two idle cycles after ``reg_ack`` falls. Two
registers take turns, SCRATCH and lane 3 CONFIG, whose handshakes take
different numbers of cycles. Each step is judged from the ports alone by the
rows of the specification's reset table: a write lands once or not at all and
is never performed again after its acknowledge, a read is acknowledged with
its own data, and a read of ID after the step must return ID, so that a read
acknowledged with another access's data is caught. Three kinds of step were
added once the first sweep caught the released port's fault only in one or two
steps a run (run 016): short rst_dev_n pulses in and after the acknowledge
cycle, steps whose pulse starts 0.1 to 6 ns after ``reg_ack`` rises, and
rst_mgmt_n pulses with ``reg_req`` held high through them, which must be
acknowledged once after the reset. A run has about 440 steps and takes about
12 s. In run 017 the patched port passed both seeds at both periods, and the
released port failed 12 and 9 steps at 5.555 ns and 23 and 16 at 5.0 ns.

The bring-up tables of the ECO levels are the generated files
``doc/bringup_results_port.rst`` (180 MHz) and
``doc/bringup_results_port_200.rst`` (200 MHz), from run 017:

.. include:: bringup_results_port.rst

.. include:: bringup_results_port_200.rst

A weakness stays: the sweep starts each pulse at a random time, so a window of
a few ns is hit only by chance in a run. The aimed steps make that likely for
the window after ``reg_ack`` rises, but no step aims at the edges of the port's
synchronizers, and RTL simulation shows no metastability there. Those windows
are covered only by the specification's reasoning on the reset table.

Checks of release 2.0
---------------------

The full-layer respin (*Ugento-LSYNC specification*, section Full-layer
respin (release 2.0)) is built from release 1.3's patched sources, so its
bench is the patched bench of release 1.3, and the sign-off configurations of
both 2.0 levels run the reset sweep and the locked ``ack_reset`` run inside
their ``resets`` run. ``make RESPIN=r2 ...`` runs every check of this guide on
the 2.0 levels, in ``build/r2/``. ``make signoff-2.0`` runs these with
sign-off and the own checks, the netlist checks beside them:

==================================  ======================================================  ==============================
Target                              Checks                                                  Bad twin
==================================  ======================================================  ==============================
``grade-equivalence-lane``          the routed 2.0 lane against the RTL, scan off, with     one NAND turned into a NOR
                                    its spares
``grade-equivalence-top``           the routed 2.0 top against the patched RTL, the lanes   one NAND turned into a NOR
                                    at their pins through the lane's slow view
``grade-bringups``                  the 16 bring-ups at RTL and on both routed netlists     results of another latency
                                    with and without layout delays, at 72 cycles
``spare-checks``                    every logic cell of each routed level within the        the level without the group
                                    level's bound of a spare of each kind, every group      whose loss leaves the largest
                                    complete                                                gap
==================================  ======================================================  ==============================

The bring-up table of release 2.0 is the generated file
``doc/bringup_results_r2.rst``, from run 026:

.. include:: bringup_results_r2.rst

The trial metal-only change (``make RESPIN=r2 eco-trial``) is checked by
``eco-trial-checks``, the equivalence of its routed netlist with the RTL that
carries the trial's patch, with a bad twin, and by sign-off's logic, timing,
layout and decks groups (``eco-trial-signoff``). Its function group is not
run, because the locked bench holds the released behaviour of the two
registers that the trial changes.

Checks of releases 2.1 and 1.4
------------------------------

The code error run correction (*Ugento-LSYNC specification*, section Code error
run correction (releases 2.1 and 1.4)) is checked on its patched sources, which
hold release 2.0's corrections as well, and on the routed netlists of both
releases. The bench patch adds the ``errors_run`` test, and the sign-off
configurations of the four new levels run it inside their ``errors_link`` run,
so that sign-off's bench, gate simulation and mutants see it. Before each of
its runs, ``errors_run`` restarts the link with four errored octets on another
lane (lane 3 for lane 1, lane 2 for lane 0). While the transmitters still send
/K/, it places four errored octets on the lane under test, from two octets
before the /R/ of ILAS multiframe n+1 to two after it, and from ILAS octet 29
of multiframe n+4 to data octet 4 of multiframe n+5. Each of these runs must
make ``sync_n`` fall within 12 clk_dev edges of the fourth errored octet (the
interface's bound), the link must start again with valid data, and the lane's
STATUS and CODE_ERRORS must read 7 and 4. Two more runs start at the first
octet of WAIT, once in the cycle of the fourth clean /K/ that ends CGS and once
at the start of the next cycle. Errored /K/ hold the lane in CGS after the
hold-off until a receive boundary, four clean /K/ end CGS, the four errored
octets follow, and then 96 octets alternate between clean and errored /K/,
which keep a lane that is in CGS in CGS and a lane that is in WAIT in WAIT.
``sync_n`` must be low when the last errored octet arrives, and the link must
then start again. The test does all this on lane 1 at link delay 0 and at a
random odd one, and on lane 0 at a random even and odd one, 60 runs in all.
``make signoff`` runs every target below for both releases:

==================================  ======================================================  ==============================
Target                              Checks                                                  Bad twin
==================================  ======================================================  ==============================
``eco-run-bench``                   the 12 sign-off runs and ``errors_run`` on the patched  ``eco-run-bench-bad``:
                                    RTL and bench at the grade's period                     ``errors_run`` on the released
                                                                                            lane must fail, and only with
                                                                                            runs that keep the link
``eco-run-model``                   the patched model's tests, among them                   ``eco-run-model-bad``: the
                                    ``test_error_run_across_state_change``                  same tests on the model
                                                                                            without the correction, where
                                                                                            only the new test may fail
                                                                                            and each failure keeps the link
``grade-equivalence-lane``,         the routed levels against the patched RTL, as for       one NAND turned into a NOR
``grade-equivalence-top``           release 2.0
``grade-bringups``                  the 16 bring-ups at RTL and on both routed netlists     results of another latency
                                    with and without layout delays, at 72 cycles
``spare-checks``                    release 2.1 only, as for release 2.0                    as for release 2.0
==================================  ======================================================  ==============================

In run 029 the patched RTL passed all 60 runs at both periods, and ``sync_n``
fell 6 edges after the fourth errored octet in each of the first 52. On the
released lane 32 runs took the link down and 28 kept it, at 5.555 ns and at 5.0
ns alike: in each round, at the even link delays the runs from the octet before
the /R/ to the octet after it and from data octet 1 to 3, at the odd ones the
runs from two octets before the /R/ to the /R/ and from data octet 2 to 4, and
in every round the run from the first WAIT octet in the cycle of the fourth
clean /K/. The correction's first patch, which cleared the run in the cycle
that leaves CGS, failed those last four runs alone. On the model without the
correction, 18 of the new model test's cases fail, each with the lane left in
ILAS or DATA, and its 185 other tests pass. CI runs both model targets.

The bring-up tables of the two releases are the generated files
``doc/bringup_results_r21.rst`` and ``doc/bringup_results_200_r14.rst``, from
run 029:

.. include:: bringup_results_r21.rst

.. include:: bringup_results_200_r14.rst

Checks of releases 2.2 and 1.5
------------------------------

The boundary correction (*Ugento-LSYNC specification*, section Boundary
correction (releases 2.2 and 1.5)) is checked on its patched sources, which
hold every earlier correction, and on the corrected routed tops. The bench
patch adds the ``align_boundary`` test, and the sign-off configurations of
both tops run it inside their ``errors_align`` run.

After a bring-up, ``align_boundary`` arms one SYSREF edge at E and measures
the boundary B_n after which the link rises again. Then it arms an edge at E,
arms again as soon as SYSREF_ARM reads 0, and gives a second edge at E_s = E
+ 16 n - 1, one edge before that rise, and in further cases at E + 16 n - 2,
E + 16 n, E + 16 n + 1 and one edge before the boundaries n - 1, n - 2 and n +
1. Last, four errored octets on lane 0 take the link down twice: the first
time to measure the boundary after which it rises, the second with an armed
edge one edge before that boundary. ``sync_n`` is recorded after every edge
and judged against the latest aligning edge. A rise from E_s + 1 on must come
after a boundary of the new alignment, ``sync_n`` must be low after E_s + 2 to
E_s + 11, and each case must bring the link up again with ILAS on time, a
valid block and SYSREF_ARM at 0. The known miss of releases 1.0.1 to 2.1 reads
``align boundary: CASE: sync_n rose after edge N (E_s + 1), at no boundary of
the alignment at E_s, and fell after edge N (E_s + 2)``, and the bench's own
link monitor reports the same rise. ``make signoff`` runs every target below
for both releases:

==================================  ======================================================  ==============================
Target                              Checks                                                  Bad twin
==================================  ======================================================  ==============================
``eco-edge-bench``                  the 12 sign-off runs, ``errors_run`` and                ``eco-edge-bench-bad``: on the
                                    ``align_boundary`` on the patched RTL and bench at      released top, every
                                    the grade's period                                      ``align_boundary`` run must
                                                                                            fail in exactly the cases one
                                                                                            edge before the rise, with
                                                                                            the known miss alone
``eco-run-bench``,                  the code error run correction, as for releases 2.1      as for releases 2.1 and 1.4
``eco-run-model``                   and 1.4
``grade-equivalence-top``           the corrected routed top against the patched RTL        one NAND turned into a NOR
``grade-bringups``                  the 16 bring-ups at RTL and on the corrected routed     results of another latency
                                    top with and without layout delays, at 72 cycles
``eco-edge-frozen-check``           release 1.5: the except list and goals of the           a list without one removed
                                    sign-off configuration against the changed logic        cell
``spare-checks``                    release 2.2: the spares of the base layers, as for      as for release 2.0
                                    release 2.0
==================================  ======================================================  ==============================

In run 030 the patched RTL passed ``align_boundary`` and the 13 other runs at
both periods. With one armed edge the link rose after B_4, and with the second
edge at E + 63 it rose after B_1 of the new alignment. On the sources of
releases 2.1 and 1.4 the run failed at 5.555 ns and at 5.0 ns in its two cases
one edge before the rise, the second edge at E + 63 and the aligning edge one
edge before the rise after code errors, each with one ``align boundary``
failure and one report of the bench's link monitor (4 errors), and passed
every other case.

The bring-up tables of the two releases are the generated files
``doc/bringup_results_r22.rst`` and ``doc/bringup_results_200_r15.rst``, from
run 030:

.. include:: bringup_results_r22.rst

.. include:: bringup_results_200_r15.rst

The test has these limits:

- The register port needs 24 to 30 clk_dev edges to arm again after an
  aligning edge, so no second edge can come one edge before B_1 of the first
  alignment (E + 15). The case before B_2 (E + 31) fits with 1 to 4 edges to
  spare, and the run stops with a failure if it does not fit.
- *Ugento-LSYNC interface*, section Link start, does not say from which edge
  an aligning edge holds ``sync_n`` low. The design drops it after E_s + 2.
  With the second edge on the old boundary itself (E_s = E + 16 n), ``sync_n``
  is high after E_s and E_s + 1, since the output register changes at the edge
  that captures SYSREF, and the test takes that as a rise after B_0 of the new
  alignment.
- A write of SYSREF_ARM that meets an aligning edge keeps the arm set for the
  next edge in the RTL. The register table does not give this outcome, and the
  test does not exercise it.

Bring-ups at RTL and gate level
-------------------------------

``make bringups`` runs the four ``bringup`` runs (seeds 1 to 4, four bring-ups
each) in the simulator on up to seven configurations, from the RTL to the
routed top with layout delays. The random draws do not depend on the design,
so a bring-up has the same lane skews and SYSREF phase in every
configuration. They differ from those of ``make sim-bench``, whose simulator
draws other values from the same seeds. Each bring-up prints one line as it
ends, for example::

  bringups: lane_slow [edge 3348] bring-up 0 result: seed 1, lane skews 0 20 1 31 octets, reset to SYSREF 167 edges, latency 72 cycles over 258 multiframes

The lane skews are the link delays less the smallest of the four, and the
SYSREF phase counts clk_dev edges from the release of rst_dev_n to the edge
that aligns.

============================  ============================================================  ==========================
Configuration                 Design                                                        Delays
============================  ============================================================  ==========================
``rtl``                       RTL                                                           none
``lane``                      RTL top with ``build/lsync_lane/final.v`` as all four lanes   none
``lane_slow``, ``lane_fast``  as ``lane``                                                   lane SDF, slow or fast
``top``                       ``build/lsync_top/final.v`` with the lane netlist             none
``top_slow``, ``top_fast``    as ``top``                                                    both levels' SDF, slow or
                                                                                            fast
============================  ============================================================  ==========================

The target copies each level's ``final.v`` and ``final.odb`` first, so a layout
rebuilt during the runs does not mix into them. ``tb/gate/write_sdf.tcl``
extracts the routed database with the kit's nominal rules, scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, as the
hand-off views do, and writes the SDF. A slow run takes the late value of every
delay and a fast run the early one. The top's SDF leaves out the lanes' rows,
which come from their timing view, because the lane SDF times the lane
netlist itself.

Each netlist sits in a wrapper in ``tb/gate`` that delays its clock by one
period less the mean clock arrival at its registers (0.95 ns at the slow
corner and 0.39 ns at the fast corner in the lane, and 2.99 ns and 1.26 ns for
clk_dev at the top). Its registers then switch on the bench's edges, as the
port budgets assume of the devices outside. Under the RTL top only the lanes'
clock is delayed, because the top's own registers see an ideal clock. In the
top runs with delays the bench judges the outputs from one clk_dev period
after a reset asserts (``+reset_settle_ns``), because the asynchronous reset
needs its tree's delay to reach them. All other runs judge them from the first
falling edge.

The cells' timing checks are on in the runs with delays, but for the limits
that an asynchronous crossing misses by design. After the top's delay file is
written, ``tb/gate/sdf_synchronizers.py`` removes setup and hold on D of the
register port's three synchronizer first stages and recovery and removal of
the six reset synchronizer flops, as the ``[[crossing]]`` entries of the
level's sign-off configuration name them. A missed limit there would make the
cell model's output unknown, which the next stage then carries on, where the
silicon settles to old or new data. In run 011 this turned two fast-delay
bring-ups of the ECO'd netlist into failures with ``reg_ack`` unknown: an
asynchronous request 127 ps before the clock (limit 128 ps), and a
power-up reset release 81 ps before the clk_mgmt edge (limit 86 ps), which
left the clk_mgmt side's settle counter unknown. A check that fails
while a reset is asserted is counted and allowed, because the bench asserts
both resets at an arbitrary phase and registers without a reset then see their
inputs change at any time. The target fails on a timing check that fails
outside a reset, a failed run, fewer than 16 results in a configuration, a
configuration that did not run, a latency that differs between bring-ups or
configurations, or a latency over 80 cycles. ``make bringups-bad`` gives the
table script the RTL logs with one latency raised to 73 and one bring-up
removed, and passes only because the script rejects them. ``BRINGUP_CONFIGS``
selects configurations, for example ``BRINGUP_CONFIGS="rtl lane"``.

All seven configurations take about 65 minutes with four runs at a time
(``BRINGUP_JOBS``). A top run with delays takes about 33 minutes for its four
bring-ups, a lane run with delays about 2 minutes, and the zero-delay runs a
few seconds each.

Note what each kind of run leaves out. The zero-delay runs see no clock skew,
so they do not test the timing of the 2:1 and 4:1 transfers between clk_dev
and the divided clocks. The lane runs with delays include the lane's own skew
between clk_dev and clk_half, but the top's registers and the lane clock pins
stay ideal. Only the top runs with delays include the whole tree. Every run
uses one corner at a time for all cells, and the bench's inputs reach the
ports with no delay of their own, so variation across the die and the port
budgets are left to sign-off timing.

Bring-up 15 places lane 3 at the end of the link window while lane 0's first
ILAS fails, so its skew is 35 octets, beyond one multiframe. The other 15 are
within one multiframe (0 to 31 octets). Seed 2 sends the first SYSREF 5 and 600
edges after reset, and seed 3 uses a periodic SYSREF.

The table below is a generated file, ``doc/bringup_results.rst``, which
``make bringups`` writes from its run logs through ``tb/bringup_table.py``. It
names the commit and the netlists that the runs used. It is from run 012, on
the lane and released top netlists of run 011, which run 012 rebuilt byte for
byte.

.. include:: bringup_results.rst

The same 16 bring-ups on the ECO'd top of release 1.1 (``make
eco-sysref-bringups-delays``, run 012 on run 011's ECO netlist) give this
table, ``doc/bringup_results_eco.rst``:

.. include:: bringup_results_eco.rst

Scan
----

``make check-scan`` traces every chain of the lane and of the top
(``scripts/scan_shift.py``) and shifts a 24-bit marker through each. It then
runs the bench's ``scan_bringup`` run on the lane netlist under the RTL top and
on the top netlist with the lane netlist (design review finding R16). The run
shifts 2,000 scan_clk cycles of random data into every chain, lowers scan_en
and then scan_mode while both resets are asserted, and brings the block up,
which must reach the latency of 72 cycles. Every scan output that has a chain
must carry both values during the shift, 16 at lane level, where the top's own
chains are tied off in the RTL, and 20 at the top. A chain longer than the
shift would leave its output at its reset value and fail that count. On the
RTL, which has no chains, the same run only clocks the design from scan_clk.

``make check-scan-bad`` breaks one chain of the lane, which the marker must
find. It also shifts ones into a top whose alignment flag
(``u_sysref/aligned_once``) has lost its reset, so the first SYSREF after the
reset is not taken, and passes only because that bring-up fails.

Clock-domain crossings
----------------------

Sign-off's crossing check reads the list in ``signoff/lsync_top.toml``, which
names the launching and the capturing registers of every crossing between
clk_mgmt and clk_dev. A crossing that none of these entries names fails as
unlisted, so a new path out of the register port must be listed with its own
scheme before it can pass.

=================================================  ==============================================  ============  =======
From                                               To                                              Scheme        Bits
=================================================  ==============================================  ============  =======
rst_dev_n, rst_mgmt_n                              ``u_clocks.u_rst_dev_sync``,                    reset         4
                                                   ``u_clocks.u_rst_mgmt_sync``
``u_clocks.u_rst_dev_sync.stage2``                 ``u_reg_port.u_dev_up_sync``                    reset         2
``u_reg_port.request``                             ``u_reg_port.u_request_sync.stage1``            synchronizer  1
``u_reg_port.dev_busy``                            ``u_reg_port.u_busy_sync.stage1``               synchronizer  1
``u_reg_port.dev_ack``                             ``u_reg_port.u_ack_sync.stage1``                synchronizer  1
``u_reg_port.held_write``, ``held_addr``,          ``u_reg_port.access_write``, ``access_addr``,   qualified     47
``held_wdata``                                     ``access_wdata``
``u_reg_bank.access_rdata``                        ``u_reg_port.reg_rdata``                        qualified     32
=================================================  ==============================================  ============  =======

On the routed top all 88 crossings match an entry and the check passes
(``signoff run signoff/lsync_top.toml --only crossings``). With the D input of
``u_reg_bank/scratch[0]`` moved onto ``u_reg_port/held_wdata[0]`` in a copy of
the top's DEF after global routing, the check fails on the unlisted crossing.
It also fails when the busy flag's entry names the acknowledge synchronizer.

Mutants
-------

Sign-off draws mutants at both levels and runs all 12 runs on each. With the
tests above the bench catches these:

================  =====================  =====================
Level             General draw           Control logic draw
================  =====================  =====================
top               27 of 30 (bar 26)      19 of 20 (bar 14)
ECO'd top         27 of 30 (bar 26)      19 of 20 (bar 14)
port ECO top      26 of 30 (bar 26)      19 of 20 (bar 14)
2.0 top           26 of 30 (bar 26)      19 of 20 (bar 14)
2.1, 1.4 tops     26 of 30 (bar 26)      19 of 20 (bar 14)
2.2, 1.5 tops     26 of 30 (bar 26)      19 of 20 (bar 14)
lane              30 of 30 (bar 26)      19 of 20 (bar 14)
2.1, 1.4 lanes    30 of 30 (bar 26)      19 of 20 (bar 14)
================  =====================  =====================

The top's figures are from ``signoff run signoff/lsync_top.toml --only
bench,mutants`` at commit ec8479a, the ECO'd top's from its whole sign-off in
run 012 (commit e05a846), and the lane's from ``signoff run
signoff/lsync_lane.toml --only lock,design,bench,coverage,mutants,gatesim`` at
commit 500d000, which run 012's lane sign-off preceded. The ECO'd top keeps
the same survivors as the top. Before the held-request cases of
the ``resets`` run the top caught 26 of 30 and 19 of 20, and before the
stand-alone lane check (below) the lane caught 30 of 30 and 18 of 20. The port
ECO top of release 1.3 (both grades, from their sign-off in run 017) draws from
the patched sources, so its numbers differ: its survivors 5, 8 and 24 are the
top's 6, 8 and 24, its 109 is the top's 109, and 28 is new. It is at the bar of
the general draw, so one more survivor there fails its sign-off. The 2.0 top
draws from the same patched sources and keeps the same five survivors
(its sign-off in run 026), and so do the tops of releases 2.1 and 1.4 (run
029) and those of releases 2.2 and 1.5, whose draws come from the sources with
the boundary correction (run 030). The lanes of releases 2.1 and 1.4 draw from the sources with the code
error run correction, and keep lane mutant 93 alone. Two mutants of the
lanes' general draw, one of their control draw and one of each draw at the
tops are proved equivalent and not counted. In the
first build of those lanes, with the correction's first patch, lane mutant 30
(the clearing condition of the run of errored octets with the test of CGS and
of the hold-off stuck at 0) survived. It behaved as the interface asks where
the patch did not: an errored octet that shares its cycle with the fourth
clean /K/ is the first octet of WAIT and starts a run. The patch was corrected
and ``errors_run`` gained the two runs from the first WAIT octet, which the
first patch fails.

Mutants that a proof shows to change no output are replaced and not counted.
Each survivor below was run through the bench again with the tests written for
it. Sign-off runs every mutant a second time from all-ones register contents,
and top mutants 6, 8 and 24 were also run from three random fills on the
``resets`` run and on ``bringup`` seed 2. They stay because a rule of the
interface keeps their value from every port of the block, and the rule is
cited with each.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - top 6
     - ``sysref_sampled`` of a lane's multiframe counter loses its reset
     - Not observable. The register samples ``sysref_pulse`` on every clk_dev
       edge, also in reset. By *Ugento-LSYNC interface*, section Lane partition
       ports, a lane sees ``rst_n`` five edges after the top's reset register
       and ``sysref_pulse`` only at E_s + 7 of an aligning edge, and by section
       SYSREF no edge is taken until a 0 has been sampled after the reset. The
       lane therefore samples ``sysref_pulse`` low on at least five edges
       before its reset ends, and the register holds 0 whenever the lane leaves
       reset, whatever it held before. The ``resets`` run asserts rst_dev_n at
       0 to 12 edges after a SYSREF edge, and the mutant survives it.
   * - top 8
     - ``first_time`` of the corner-turn writer loses its reset
     - Not observable. By *Ugento-LSYNC interface*, section SYSREF, clk_qtr is
       stopped from reset until the first alignment, and the aligning edge
       restarts the corner turn so that block 0 starts with multiframe 0. The
       register loads at word 255 of the lead-in before block 0, and the block
       times of section Registers come only from blocks whose fill has
       completed, so its value from before the reset never reaches a port. The
       ``resets`` and ``registers`` runs read the block times after block 0,
       after traffic and after power-up, and the bench checks that the
       beamformer port is idle before the first drain.
   * - top 24
     - ``word_ready`` of a lane's delay buffer loses its reset
     - Not observable. ``div_phase`` is 0 while the divided clocks are stopped
       (*Ugento-LSYNC interface*, section Lane partition ports), which is from
       reset until the first alignment (section SYSREF), so a word left ready
       by a reset is written once at the first clk_half edge after the
       alignment, to word address 0. Only samples of the current data phase
       are valid (section Delay buffer and release), and that phase starts five
       multiframes later (section Link start). The buffer restarts its count of
       written words at the first sample of the phase, so the stale word is
       rewritten before it can be read as valid. Resets at every phase of the
       multiframe in traffic, each followed by a bring-up, leave it alive.
   * - top 109
     - the clk_dev side reloads the held address while it is busy
     - Not observable. The held address loads only when the port takes a
       request, and by *Ugento-LSYNC interface*, section Register port, the
       host raises ``reg_req`` again only in the cycle after it sees ``reg_ack``
       low, and after either reset a new request is held until both sides are
       idle (section Resets). The port's request to the clk_dev side has then
       been low for at least one clk_mgmt period (20 ns in the specification's
       clock table), and the clk_dev side stops reloading two clk_dev periods
       (11.1 ns) after the request falls. Every reload therefore loads the
       address that the access started with. Only the fault that the
       ``ack_reset`` run shows (below) takes a request while the clk_dev side is
       busy, and the design fails that run without the mutant. The mutant
       survives the
       held-request cases below, the rst_mgmt_n cuts at 0 to 60 ns and either
       reset 0 to 8 cycles into an access. On the port ECO top (its mutant 109,
       the same change) the fault is gone, and the mutant survives sign-off's
       ``resets`` run with ``ack_reset`` and ``reset_sweep`` (seed 1) added,
       at both grades (run 017): the corrected port
       takes a request only while ``busy_seen`` and ``ack_seen`` are low, so
       it never loads the held address while the clk_dev side is busy.
   * - port ECO top 28
     - the port's held access loads on every clk_mgmt edge, not only when the
       port takes a request (``accept`` stuck at 1 for ``held_wdata``)
     - Not observable. The clk_dev side copies the held access when the
       request arrives, within three clk_dev periods (16.7 ns at 5.555 ns)
       of the edge that loaded it and so before the next clk_mgmt edge, and
       again only when it issues the request again after a clk_dev reset,
       while the access is pending and not acknowledged. By *Ugento-LSYNC
       interface*, section Register port, you hold ``reg_write``, ``reg_addr``
       and ``reg_wdata`` steady until ``reg_ack`` is high, so every load
       takes the access's own values; by section Resets the corrected port
       never performs an access again once ``reg_ack`` has risen, and
       rst_mgmt_n ends the pending access. On the released port the same
       change was top mutant 29, caught because that port performed a write
       again after its acknowledge with the changed bus (below). The mutant
       survives sign-off's ``resets`` run with its held-request cases, the
       added ``ack_reset`` run and the added ``reset_sweep`` (seed 1, with
       its held-request steps), at both grades (run 017).
   * - lane 93
     - ``link_sync_last`` of the lane receiver loses its reset
     - Not observable. By *Ugento-LSYNC interface*, section Lane partition
       ports, ``link_sync_n`` and ``rst_n`` reach the lane with the same lag,
       and by section Link start ``sync_n`` is low while the clk_dev family is
       in reset. The register samples 0 on every edge of a lane reset and holds
       its reset value when the reset ends.

Top mutant 29 (the held write data of the register port loads on every clk_mgmt
edge) is now caught by the held-request cases of the ``resets`` run. The host
may change ``reg_write``, ``reg_addr`` and ``reg_wdata`` once ``reg_ack`` is
high and lower ``reg_req`` later (*Ugento-LSYNC interface*, section Register
port). The bench holds ``reg_req`` for three clk_mgmt cycles after the
acknowledge of a SCRATCH or lane 3 CONFIG write, with the bus already changed to
a SCRATCH write, and pulses rst_dev_n for 0.2 to 3 ns at 0.1 to 30.1 ns into
that hold. When the pulse ends before the next clk_mgmt edge, the clk_dev side
sees the request still high and performs the write again. The bench accepts the
write as undone by the reset or as performed again, as the interface allows
for a reset while ``reg_req`` is still high after the acknowledge (section
Register port, Resets), and fails on any other value. In 9 of the 42 cases the write is
performed again. The mutant performs it with the changed bus data and fails 9
checks, for example ``write of 0xf04e8933 to 0x0018, rst_dev_n 10600 ps into the
acknowledge, left 0x424f6f75``. Run through sign-off's command file for the
mutant (``mutants/runs/29.log.cmd``), the ``resets`` run fails in the same way.

The same pulse in the clk_mgmt cycle in which the host lowers ``reg_req`` shows
a fault of the register port, which ``+test=ack_reset`` with pulses of 0.2 to
3 ns keeps as a listed miss outside the 12 sign-off runs (``make
sim-bench-misses``). The run writes lane 3
CONFIG, lowers ``reg_req`` as soon as it sees ``reg_ack``, pulses rst_dev_n 0.1
to 20.1 ns after ``reg_ack`` rises, and reads the register in the cycle after it
sees ``reg_ack`` low. With the pulse in the first 5.6 ns of that cycle the write
is performed again after the reset while the clk_mgmt side already counts the
port as idle, so the read is taken during the repeated write and acknowledged
with the data of the previous read, without being performed. It fails 23 checks
on the released design, for example ``write of 0x0000026e to 0x1300, rst_dev_n
600 ps into the acknowledge, left 0x00000018``. The interface requires the
access that follows a reset to be performed and acknowledged (section Resets),
so the fault is in the design, which is frozen.

Lane mutant 103 (the multiframe-end condition of the packer's release count
stuck at 0) is caught by a second lane that the lane's bench places beside the
design. The mutant stops ``out_first``, which *Ugento-LSYNC interface*, section
Lane output, requires on the first word of each released multiframe, and
``lsync_top`` leaves that output of every lane unread. The lane's sign-off
therefore runs the four ``bringup`` runs once more as a bench of its own
(``[[extra_bench]]`` in the lane's configuration), which defines
``LANE_PORT_CHECK`` and adds an ``lsync_lane`` outside ``dut`` with lane 0's
input. It is not defined in the main bench, because the extra lane's clock
runs only in ``bringup``: in the ``workload`` run that sign-off takes power
from, a lane whose clock stands still made the power check fail ("no clock of
the mode func runs in the workload"), and the IR check with it. Release 1.1.1
defined it in the main bench, so its lane sign-off fails these two checks.
The sign-off of run 012 ran before the port check was added and the later
function-only run left power out, so this was first seen on the 200 MHz
grade (run 013). The bench drives its other inputs as
section Lane partition ports describes, from its own reset, aligning edges and
``sync_n``, and writes a random cable delay and time preset over the lane's
configuration bus, reading each back. In the four ``bringup`` runs it checks
that the ``out_*`` outputs change only at edges with (E - E_s) mod 4 = 3, that
``out_first`` is high on every valid word 0 of a release multiframe and on no
other word, that ``out_time`` follows the preset, the release multiframe and
the cable delay, and that ``out_data`` and ``out_time`` are 0 while
``out_valid`` is low. With the mutant, ``bringup`` seed 1 fails 650 checks,
for example ``stand-alone lane: out_first low on word 0 of release multiframe
40``, and sign-off's command file for the mutant (``mutants/runs/103.log.cmd``)
fails in the same way. A configuration write answered within a few edges of
the aligning edge leaves ``out_time`` unjudged for that bring-up, because the
lane may take it on either side, and the run says so. The top's bench does
not define ``LANE_PORT_CHECK``, and ``make sim-bench`` defines it in every
run.

Five earlier survivors are also caught. Lane mutant 0 (bit 6 of configuration
octet 7 stuck at 0 in the ILAS capture) is caught by the read-back of a failed
ILAS. Lane mutant 95 (the cable-delay change test inverted) is caught by the
rule that a new cable delay makes its lane part invalid. Lane mutant 24 (/K/ no
longer counted as an unexpected control character) had been caught only by
chance, because /R/ and /Q/ set the same flag in the same check, and is now
caught by the check of each character alone.

Lane mutant 4 (bit 3 of the saturation value of the delay buffer's
written-word count, 247 in place of 255) is caught by the first round of the
``delays`` run, in which lane 3 has the longest cable delay and zero link
delay. The oldest word that it reads is then 253 words behind the write
pointer, so the mutant counts the word as overwritten and releases the lane
part as invalid. At a link delay of 28 octets or more the oldest read is at
most 246 words behind, and the earlier runs had the longest cable delay only at
link delays of 37 to 44 octets, so they missed it.

Lane mutant 92 (the clk_half phase of the delay buffer's tail validity
inverted) is caught in the ``delays`` run by the lane parts that start at the
first sample of a data phase, now filtered with every tap in use. At a cable
delay of 4k or 4k + 3 the mutant takes the last two or the last one of the
samples before the phase as valid, so they enter the filter with old SRAM
contents instead of zeros, and word 0 of the part is wrong. The specification
now also states which samples of a partly late word are late. Lateness is
decided for each group of four samples, so at a steady link delay no word
holds late and in-time samples, and the late rule alone cannot expose this
mutant. The ``errors_link`` run checks that rule at link delays one octet
either side of the threshold. With the bench's threshold moved up by one octet
(``LATE_OCTETS`` 56), its in-time round fails on every lane.

Items the bench cannot check
----------------------------

=====================================  ========================================================
Item                                   Where it is covered
=====================================  ========================================================
divided-clock spacing and phase        ``make check-clock-spacing``
W1C same-cycle rule (a hardware set    not checked. The register port crosses clocks, so the
and a software clear in one cycle      bench cannot place a clear in a given clk_dev cycle.
leave the field set)                   It needs an assertion inside the register bank and the
                                       lane registers, which the design does not have yet
timing of the divided-clock crossings  sign-off timing, the crossing-skew report
                                       (``make check-clocks``) and the bring-ups with layout
                                       delays (``make bringups``)
scan shift and the bring-up after it   the scan shift simulation (``make check-scan``)
=====================================  ========================================================
