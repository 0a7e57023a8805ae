Ugento-LSYNC release notes
==========================

Releases 2.2 and 1.5
--------------------

Releases 2.2 (180 MHz) and 1.5 (the 200 MHz grade) are the releases that ship,
from run 030. They correct the boundary of an ended alignment (*Ugento-LSYNC
specification*, section Boundary correction (releases 2.2 and 1.5)): when an
aligning SYSREF edge comes one edge before the boundary at which the link
would rise, ``sync_n`` now stays low, where releases 1.0.1 to 2.1 and 1.4
raised it for one cycle at an edge that is no boundary of the new alignment.
Their function, ports, registers, clocks and latency are otherwise those of
releases 2.1 and 1.4.

- ``sync_out`` takes the boundary strobe only in a cycle without an aligning
  edge, which ``sysref_capture`` now brings out (``eco/aligning_edge``). The
  patch applies to a copy of the sources of releases 2.1 and 1.4.
- Release 2.2 changes release 2.1's routed top in metal alone. One spare
  NOR2, ``spare_48_nor2``, takes ``mf_last``'s inverted output and the
  aligning edge, and drives the strobe's functional load. No cell is added,
  removed, moved or resized, 5 nets are routed again and no other wire moves.
- Release 1.5 changes release 1.4's routed top with new cells: 3 added and
  2 removed, all in the cone of ``u_sync_out.sync_n``.
- Both keep their lanes, outline and pins, and their slack, power and IR
  drop are those of releases 2.1 and 1.4 within 1 ps and 0.1 mW. Release
  1.5's clock insertion reads 5 ps lower than release 1.4's in every domain,
  a difference that was not traced.
- The bench test ``align_boundary`` covers the correction. It fails on the
  sources without it in exactly its two cases one edge before the link's
  rise. The reference model takes one alignment as given and has no test of
  this rule.
- The trial's spare-cell stage is now a procedure that every metal-only change
  shares (``flow/eco/spares.tcl``), and the ECO picture draws such a change by
  its nets.
- ``make signoff`` builds and signs off these two releases, and CI checks
  release 2.2's top.

==============================  ===========================================
Level                           Whole sign-off (run 030)
==============================  ===========================================
``lsync_lane_r21``              ``SIGNOFF PASS``, 29 passed
``lsync_top_r22``               ``SIGNOFF PASS``, 31 passed
``lsync_lane_200_r14``          ``SIGNOFF PASS``, 29 passed
``lsync_top_200_r15``           ``SIGNOFF PASS``, 31 passed
==============================  ===========================================

Open items
~~~~~~~~~~

- Both tops reach detailed routing with the 5 gcell edges over the global
  router's adjusted capacity of the routes that they change: one track each
  at 180 MHz (8 before repair), one by two tracks and four by one at 200 MHz
  (3 before repair, ``grade-200-global-route`` in ``signoff/pending``), where
  the specification asks for none. The changes' routes add none, and the
  detailed routes end with no violation.
- Release 2.2's top with its lanes draws 178.5 mW at the typical corner in
  sign-off's workload run, against release 1.3's 173.9 mW and the spares' own
  power, 175.6 mW.
- Release 1.5's top meets hold by 7 ps at the fast corner, in sign-off and in flat
  timing, as release 1.4's does.
- After release 2.2's change, 36 logic cells lie beyond 300 um of a free
  NOR2 spare, up to 338.6 um (``make RESPIN=r21 eco-edge-spares``). The
  placement rule of the spares is met by the base layers.
- Top mutants 5, 8, 24, 28 and 109 survive at both tops and lane mutant 93 in
  both lanes, each hidden by a rule of the interface (*Ugento-LSYNC
  verification*, section Mutants). The tops' general draw is at its bar, 26 of
  30.
- *Ugento-LSYNC interface*, section Link start, does not say from which edge
  an aligning edge holds ``sync_n`` low (the design drops it after E_s + 2),
  and the register table does not give the outcome of a SYSREF_ARM write that
  meets an aligning edge. ``align_boundary`` cannot place a second edge one
  edge before B_1 of the first alignment, since arming again takes 24 to 30
  edges (*Ugento-LSYNC verification*, section Checks of releases 2.2 and 1.5).
- The bench still accepts either outcome of a CABLE_DELAY write of the value
  held and of BLOCK_TIMEn with word 0 invalid, and does not judge a block whose
  LANE_ENABLE changes during its fill. ``errors_link`` passes some link delays
  as assignment patterns that Verilator draws as 0 after the first draw
  (*Ugento-LSYNC verification*, section Weaknesses of the bench).

Releases 2.1 and 1.4
--------------------

Releases 2.1 (180 MHz, with release 2.0's spare cells) and 1.4 (the 200 MHz
grade, without spares) are superseded by releases 2.2 and 1.5, which change
their tops. Their figures are run 029's. They lay out
releases 2.0 and 1.3 again with the code error run correction (*Ugento-LSYNC
specification*, section Code error run correction (releases 2.1 and 1.4)):
four consecutive errored octets in WAIT, ILAS or DATA return the lane to CGS,
also when the run spans the change to ILAS or to DATA, or starts with the
first octet of WAIT in the cycle of the fourth clean /K/, which releases 1.0.1
to 2.0 missed. Their function, ports, registers, clocks and latency are
otherwise release 2.0's.

- Both releases are built from release 2.0's patched sources with
  ``eco/error_run`` applied to a copy. The bench test ``errors_run`` (60 runs)
  and a model test cover the correction, and both fail on the sources without
  it: the released lane keeps the link in 28 runs, and the model without the
  correction in 18 cases.
- The tops' hold repair may use the delay cells, as the lane's does. Release
  2.1's top has 1,397 hold repair cells against release 2.0's 3,043, and
  release 1.4's 1,040 against 2,274 in release 1.3 at 200 MHz.
- Release 2.1's lane is 694.08 x 1,035.72 um and release 1.4's 693.12 x
  1,031.94 um, each measured from its netlist at the floorplan, so release
  1.4's top is 3.78 um lower than release 1.3's at 200 MHz.
- Release 1.4 takes release 2.0's TopMetal1 tracks, pipeline depths and lane
  pin spacing, and release 2.1 places its spare groups for a 285 um target.
- ``make signoff-2.1`` and ``make signoff-1.4`` build and sign off these
  two releases.

==============================  ===========================================
Level                           Whole sign-off (run 029)
==============================  ===========================================
``lsync_lane_r21``              ``SIGNOFF PASS``, 29 passed
``lsync_top_r21``               ``SIGNOFF PASS``, 30 passed
``lsync_lane_200_r14``          ``SIGNOFF PASS``, 29 passed
``lsync_top_200_r14``           ``SIGNOFF PASS``, 30 passed
==============================  ===========================================

Open items
~~~~~~~~~~

- Release 2.1's top reaches detailed routing with 5 gcell edges over the
  global router's adjusted capacity by one track each (8 in the route before
  repair), where the specification asks for none; release 2.0 had 2. The
  detailed route ends with no violation.
- Release 2.1's top with its lanes draws 178.5 mW at the typical corner in
  sign-off's workload run, against release 1.3's 173.9 mW and the spares' own
  power, 175.6 mW. Its top holds 18,958 placed cells without spares and
  ties, within release 1.3's 19,286, which release 2.0 missed with 20,143.
- None of these misses stands in ``signoff/pending`` but release 1.4's
  global route, which has a row of its own; sign-off takes a level's row only
  where it names one of that level's checks.
- Release 1.4's top reaches detailed routing with 5 gcell edges over the
  global router's adjusted capacity, one by two tracks and four by one (3 in
  the route before repair), where the specification asks for none; release
  1.3 at 200 MHz had 8. The detailed route ends with no violation
  (``grade-200-global-route`` in ``signoff/pending``).
- Release 1.4's top meets hold by 7 ps at the fast corner, in sign-off and in
  flat timing.
- Top mutants 5, 8, 24, 28 and 109 survive at both tops and lane mutant 93 in
  both lanes, each hidden by a rule of the interface (*Ugento-LSYNC
  verification*, section Mutants). The tops' general draw is at its bar, 26 of
  30.
- The bench still accepts either outcome of a CABLE_DELAY write of the value
  held and of BLOCK_TIMEn with word 0 invalid, and does not judge a block whose
  LANE_ENABLE changes during its fill. ``errors_link`` passes some link delays
  as assignment patterns that Verilator draws as 0 after the first draw
  (*Ugento-LSYNC verification*, section Weaknesses of the bench).
- The model without the correction misses other cases than the released RTL:
  it clears the run on entering each state, while the RTL cleared it in the
  cycle of each change of state, so its bad twin shows the rule and not the
  released lane's exact misses.

Release 2.0
-----------

Release 2.0 is the commit tagged ``v2.0`` (94647a7), and its figures come
from run 026, which built and signed off it and release 1.3's 200 MHz grade
side by side from one clean clone at that commit. It is the next full-layer
tape-out of the 180 MHz block (*Ugento-LSYNC specification*, section
Full-layer respin (release 2.0)). Its function, ports, registers, clocks,
latency and targets are release 1.3's at 180 MHz, and it supersedes releases
1.1 and 1.3 at 180 MHz, which keep their own targets and listed misses.

- Both levels are new, ``lsync_lane_r2`` and ``lsync_top_r2``, built by
  ``make RESPIN=r2`` in ``build/r2/`` from ``rtl/`` with the SYSREF counter
  and register port patches applied to a copy and synthesized whole. The
  bench is the locked testbench with the register port's bench patch, so
  sign-off's bench, gate simulation and mutants run the reset sweep.
- Spare groups of ten cells (two inverters, a buffer, NAND2, NOR2, AOI21,
  MUX2, a scan flop with reset and two ties) stand where the logic is, 38 in
  the lane and 58 at the top, created after global placement. The spare flops
  are clocked from the clk_dev tree and ride in the existing scan chains.
  ``make RESPIN=r2 spare-checks`` holds every logic cell within 150 um (lane)
  and 300 um (top) of a spare of each kind.
- The lane keeps release 1.3's die. Its scan inputs are buffered at their
  pins, and its configuration and time pins stand eight tracks apart.
- The top keeps its floorplan. TopMetal1 gets tracks at its wire pitch, and
  the register bank's configuration chains end at four depths under each
  lane. The top reaches detailed routing with 2 one-track global-route edges,
  where release 1.1's top had 26.
- A trial metal-only change (``make RESPIN=r2 eco-trial``, level
  ``lsync_top_r2_trial``) inverts one status bit and changes one reset value
  on spares alone. It is recorded in run 027 and not shipped.
- ``make signoff`` builds and signs off the releases that ship, 2.0 at
  180 MHz and 1.3 at 200 MHz, and ``make -j2 signoff`` runs them side by side.
  ``make rebuild-1.3`` rebuilds the seven layouts of run 017 and compares
  their SHA-256 with the run record.

==============================  ===========================================
Level                           Whole sign-off (run 026)
==============================  ===========================================
``lsync_lane_r2``               ``SIGNOFF PASS``, 29 passed
``lsync_top_r2``                ``SIGNOFF PASS``, 30 passed
``lsync_lane_200``              ``SIGNOFF PASS``, 29 passed
``lsync_top_200_eco_port``      ``SIGNOFF PASS``, 31 passed
``lsync_top_r2_trial``          logic, timing, layout and decks: 23 passed
                                (run 027; the function group not run)
==============================  ===========================================

Against release 1.3 at 180 MHz the 2.0 top keeps its die and gains setup
slack (+0.815 ns against +0.413 ns) and hold slack (+0.073 ns against
+0.060 ns). The lane boundaries agree with flat timing within 8.9 ps, where
release 1.3 at 180 MHz missed by 19.8 ps. The spares take 5,930 um2 in each
lane (2.0% of release 1.3's lane cell area) and 9,050 um2 at the top (2.7%),
and draw 1.7 mW of the top's 178.5 mW. The README's table gives each target
against its result.

Open items
~~~~~~~~~~

- The top reaches detailed routing with 2 gcell edges over the global router's
  adjusted capacity by one track each (1 in the route before repair), where
  the specification asks for none. Both are horizontal, at the top of the
  clock channel under lane 1, west of its configuration pins, where the
  register bank's answer chains of lanes 1 to 3 run west. The detailed route
  ends with no violation. Builds that differ only in the spares' places ended
  with 0 to 4 such edges (runs 024 and 025), and a clock channel and west strip
  20 um wider removed them at the cost of about 600 repair buffers
  (*Ugento-LSYNC specification*, section Top floorplan of the respin).
- The top holds 20,143 placed cells without its 580 spare cells and ties and
  fill (``make RESPIN=r2 census``), against release 1.3's 19,286. Hold repair
  has 3,043 cells against 2,220 and slew and fanout repair 3,157 against
  2,716, setup repair 3,311 against 3,952, and clock distribution 940 against
  812, of which the 58 spare flops on the clk_dev tree are the cause. Hold
  repair after detailed routing moved by about 400 buffers between builds
  that differ only in the spares' places, and no change that brought the
  count under 19,286 was found.
- The top with its lanes draws 178.5 mW at the typical corner in sign-off's
  workload run, against release 1.3's 173.9 mW and the spares' own 1.7 mW
  (0.45 mW at the top and 0.32 mW in each lane, from sign-off's power of each
  instance). The lanes draw 0.21 mW each more than release 1.3's beside their
  spares, and the top's own cells 2.0 mW more, most of it in the extra hold,
  slew and clock buffers above.
- None of the three misses stands in ``signoff/pending``. Sign-off takes a level's row
  only where it names one of that level's checks, and the lock admits no
  other new row, so the three are listed here, in the README and in the records
  of runs 018 and 026.
- A correction that needs a new register on clk_qtr, clk_half or clk_mgmt has
  no spare flop of its own tree and takes a full-layer change
  (*Ugento-LSYNC design review*, V6).
- A lane change has no metal-only path to the shipped top yet; the
  specification gives the two levels that it needs, and none is built
  (*Ugento-LSYNC design review*, V4).
- Top mutants 5, 8, 24, 28 and 109 survive at the top and mutant 93 in the
  lane, each hidden by a rule of the interface (*Ugento-LSYNC verification*,
  section Mutants). The top's general draw is at its bar, 26 of 30.
- The reset sweep hits a window of a few ns only by chance (*Ugento-LSYNC
  verification*, section Checks of release 1.3).

Release 1.3
-----------

Release 1.3 is the commit tagged ``v1.3`` (e2e7cb8), and its figures come
from run 017, which built and signed off both grades at that commit in one
clean clone. It corrects the
register port fault of releases 1.1 and 1.2 in both grades, as a functional
ECO on each grade's routed top (*Ugento-LSYNC specification*, section
Register port correction (release 1.3)). The ports, registers, outline and
latency do not change.

- The register port's request flop gets its own asynchronous clear,
  ``request_rst_n``, the AND of the port's clk_mgmt reset and ``dev_up``. A
  clk_dev reset therefore clears the request before the clk_dev side leaves
  reset, and that side never performs a request raised before the reset.
  Only ``reg_ack`` reads the asynchronously cleared ``dev_up`` and request.
  ``pending`` falls one cycle after ``reg_ack`` rises, and ``reg_rdata``
  loads on ``pending``, the synchronized acknowledge and a low ``reg_ack``.
- The change is the patch ``eco/register_port/rtl.patch``. ``make
  eco-port-source`` applies it to a copy of the SYSREF counter's patched
  sources, so release 1.3 holds both ECOs, and ``rtl/`` stays as released.
  ``make eco-port-ack-reset`` runs the locked bench's ``ack_reset`` run on
  the patched RTL at 5.555 ns and 5.0 ns.
- Every ECO of the top is built by one procedure in ``flow/eco.mk``. It makes
  the start copy, the changed logic, the layout stages, the GDS, the change
  list, the frozen list, the sign-off and the picture of an ECO from that
  ECO's own variables, and reads the grade's constraints and settings. The
  SYSREF counter ECO of release 1.1 is built by it as well.
- Two sign-off levels are added, each with the locked limits of its grade's
  top, a ``[frozen]`` table and its own targets. ``lsync_top_eco_port``
  starts from release 1.1's ECO'd top at 180 MHz, in
  ``build/lsync_top_eco_port/``. ``lsync_top_200_eco_port`` starts from
  release 1.2's top at 200 MHz, in ``build/grade_200/lsync_top_eco_port/``.
- ``make signoff-1.3`` builds and signs off both levels, runs the own checks
  and ``make eco-port-checks`` on each and writes each ECO'd top's hand-off
  views into its own build folder. ``make -j2 signoff-1.3`` runs the two
  grades side by side. ``make signoff`` now runs each grade's releases in
  turn (1.1 and 1.3 at 180 MHz, 1.2 and 1.3 at 200 MHz), and ``make -j2
  signoff`` runs the two grades side by side.

- The bench patch ``eco/register_port/tb.patch`` adds the ``reset_sweep``
  test, which each ECO level's sign-off runs with ``ack_reset`` inside its
  ``resets`` run. ``make eco-port-sweep`` runs it on the patched RTL at both
  periods, and ``make eco-port-sweep-bad`` holds it to fail on the released
  port.

============================  ===========================================
Level                         Whole sign-off (run 017)
============================  ===========================================
``lsync_lane``                ``SIGNOFF PASS``, 29 passed
``lsync_top_eco_port``        ``SIGNOFF PASS``, 31 passed
``lsync_lane_200``            ``SIGNOFF PASS``, 29 passed
``lsync_top_200_eco_port``    ``SIGNOFF PASS``, 31 passed
============================  ===========================================

The ECO adds 147 logic cells and removes 153 at 180 MHz, and adds 99 and
removes 91 at 200 MHz, within the goals of 220, 153, 161 and 91 that the
specification derives; no start cell moves or changes size, and its
incremental global routes leave no gcell edge over capacity. Setup and hold
slack, insertion, skew, IR drop and power are those of the starts within
1 ps and 0.1 mW: +0.413 ns and +0.060 ns at 180 MHz, +0.326 ns and +0.054 ns
at 200 MHz, 173.9 mW and 193.0 mW for the top with its lanes. Every bring-up
keeps 72 cycles, and the hand-off views agree with sign-off within 0.5 ps.
The README's table gives each target against its result.

Interface changes
~~~~~~~~~~~~~~~~~

Release 1.3 accepts reset pulses of 2 ns and longer on ``rst_dev_n`` and on
``rst_mgmt_n``. Releases 1.1 and 1.2 keep their rule of 40 ns on
``rst_dev_n``. A clk_dev reset asserted after ``reg_ack`` rose, with
``reg_req`` still high, now undoes the access, which is never performed
again. In releases 1.1 and 1.2 the access may be performed once more after
that reset (*Ugento-LSYNC interface*, section Register port, Resets).

Open items
~~~~~~~~~~

- ``check-lane-boundary`` at 180 MHz: the top reads release 1.1's lane, so
  the project's lane boundary check misses on the same 5 shift-mode paths
  (19.8 ps slow, 10.6 ps fast, against 10 ps), and ``make signoff-1.3`` ends
  with ``FAIL in own-checks`` at 180 MHz. Sign-off passes.
- The starts' global routes keep their overflow (26 one-track edges at
  180 MHz, 8 at 200 MHz, ``grade-200-global-route``); the ECO adds none.
- Top mutants 5, 8, 24, 28 and 109 of the ECO levels survive, each hidden by
  a rule of the interface (*Ugento-LSYNC verification*, section Mutants).
  The general draw is at its bar, 26 of 30.
- The reset sweep hits a window of a few ns only by chance, and no step aims
  at the edges of the port's synchronizers (*Ugento-LSYNC verification*,
  section Checks of release 1.3).
- ``make -j2 signoff`` was not run as a whole for this release.

Release 1.2
-----------

Release 1.2 is the commit tagged ``v1.2``. It adds a 200 MHz speed grade of
release 1.1 for 400 MS/s converters, with the levels ``lsync_lane_200`` and
``lsync_top_200``. Release 1.1.1 at 180 MHz stays as released: its lane,
released top and ECO'd top are byte-equal to run 011's (run 015).

- The grade has release 1.1's function, SYSREF_COUNT included, its ports,
  registers, outline and floorplan, and its latency of 72 cycles. Its top is
  synthesized from the patched sources, with no ECO stage.
- Every period and every bound derived from one come from the grade table in
  ``constraints/lsync_clocks.sdc``. ``make GRADE=200 TARGET`` builds any
  target of the grade in ``build/grade_200/``, and ``make signoff`` builds and
  signs off both releases.
- The lanes' scan inputs are buffered at their pins in the grade, so the
  lane's views carry about 5 fF on each scan input and the lane boundaries
  agree with flat timing within 10 ps in every mode and corner.
- The lane's stand-alone port check now runs as a bench of its own in the
  lane's sign-off. In release 1.1.1 it ran in the main bench, where its
  clock stood still in the workload run, and the lane's power and IR checks
  failed. Release 1.1's lane sign-off passes again with this change.
- The grade's netlists are proved equal to their RTL, and its 16 bring-ups
  run at 5.0 ns at RTL and on both routed netlists with and without layout
  delays (``make GRADE=200 grade-checks``).

========================  ===============================================
Level                     Whole sign-off (run 015)
========================  ===============================================
``lsync_lane_200``        ``SIGNOFF PASS lsync_lane_200: 29 passed``
``lsync_top_200``         ``SIGNOFF PASS lsync_top_200: 30 passed``
``lsync_lane``            ``SIGNOFF PASS lsync_lane: 29 passed``
ECO'd ``lsync_top``       ``SIGNOFF PASS lsync_top_eco_sysref: 31 passed``
========================  ===============================================

Run 015 built both releases from a clean checkout beside a copy of the locked
limits, as ``make -j2 signoff``, with release 1.1 on 8 threads and the grade
on 7. It took 131 minutes on 15 cores. The grade's own checks all pass, its
lane boundaries within 8.2 ps of flat timing, and its hand-off views agree
with sign-off within 0.5 ps.

The grade's setup slack is +0.501 ns in the lane, +0.326 ns at the top and
+0.325 ns flat, and its hold slack +0.058, +0.054 and +0.024 ns. A lane draws
39.6 mW and the top with its lanes 193.0 mW at the typical corner in the
workload run (35.7 and 173.9 mW at 180 MHz).

Interface changes
~~~~~~~~~~~~~~~~~

clk_dev runs at up to 200 MHz (5.0 ns) in the grade. The port budgets keep
their values in nanoseconds, and clk_mgmt and scan_clk are unchanged. The
register port fault of release 1.1.1 and its 40 ns reset rule carry over
unchanged.

Open items
~~~~~~~~~~

- The grade's top reaches detailed routing with 8 one-track global-route
  overflows (``grade-200-global-route``), against 26 at 180 MHz. The
  detailed route is clean.
- The register port fault (``bench-ack-reset``), in both grades.
- At 180 MHz the 5 shift-mode lane boundary misses stay
  (``check-lane-boundary``), so ``make signoff-1.1`` ends with ``FAIL in
  own-checks``.
- Top mutants 6, 8, 24 and 109 and lane mutant 93 survive in both grades.

Release 1.1.1
-------------

Release 1.1.1 is the commit tagged ``v1.1.1``. It changes no design: the
lane, the released top and the ECO'd top are byte-equal to release 1.1's
(run 012). What changes is the testbench, the records and the scripts.

- The layout scripts hold each step once. The corner setup, scan swap and
  stitch, detailed placement, shift-mode hold repair, floorplan steps and the
  repair on the routed top, which the lane, the top and the ECO each had a
  copy of, stand in ``flow/common/``, and each level keeps its own settings.
  The three ``final.def`` have the same SHA-256 as in run 011.
- The testbench drives what the register port's handshake allows during a
  reset: the bus changed while ``reg_req`` is held after the acknowledge,
  with short rst_dev_n pulses, and 40 ns pulses with ``reg_req`` lowered at
  once and a read next. This catches top mutant 29.
- The lane's sign-off bench adds a second lane outside the design whose own
  ports are checked in the bring-up runs, so lane mutant 103 (``out_first``
  never raised) is caught.
- The crossing-skew report of the ECO'd top at both corners is in ``runs/``,
  and the bring-up tables were written again with the current delay file.
- ``signoff/pending`` lists the two open items of the project's own checks
  and bench.

Interface changes
~~~~~~~~~~~~~~~~~

Hold ``rst_dev_n`` low for at least 40 ns. A shorter pulse in the clk_mgmt
cycle in which the host lowers ``reg_req`` after an acknowledge can make the
register port perform the access again and acknowledge the next access
without performing it, so that a read returns old data. The fault was found
by the new bench cases, is seen with pulses of up to 7 ns, and is listed
until an ECO corrects the port. A reset while ``reg_req`` is still high after
the acknowledge may perform the access once more (*Ugento-LSYNC interface*,
section Register port, Resets).

========================  ===============================================
Level                     Whole sign-off (run 012)
========================  ===============================================
``lsync_lane``            ``SIGNOFF PASS lsync_lane: 29 passed``
ECO'd ``lsync_top``       ``SIGNOFF PASS lsync_top_eco_sysref: 31 passed``
========================  ===============================================

Run 012 signed the lane off before its stand-alone port check joined the
bench. With that check in the main bench, as tagged, the lane's power and IR
checks fail (see release 1.2).

Timing, area and the other sign-off figures equal release 1.1's. The ECO'd
top's mutant scores rise to 27 of 30 and 19 of 20, and the lane's control
score to 19 of 20 (run 012 record).

Open items
~~~~~~~~~~

- The register port fault above (listed as ``bench-ack-reset``).
- The 5 shift-mode lane boundary misses, up to 19.8 ps against 10 ps (listed
  as ``check-lane-boundary``), so ``make signoff`` ends with ``FAIL in
  own-checks``.
- 26 one-track global-route overflows at the top.
- Top mutants 6, 8, 24 and 109 and lane mutant 93 survive; the verification
  guide cites for each the interface rule that keeps it from the ports.

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1``. It adds the register SYSREF_COUNT
at 0x001C, which counts the SYSREF edges that the block takes, as a functional
ECO on the routed top of release 1.0.1 (*Ugento-LSYNC interface*, section
Registers, and *Ugento-LSYNC specification*, section ECO: SYSREF edge
counter). The lanes, the ports and the other registers do not change. Its
figures come from run 011.

=========================  ==============================  ===========================================
Release                    Database                        Make target
=========================  ==============================  ===========================================
1.0.1                      ``build/lsync_top/``            ``make top-route``, ``make signoff-1.0.1``
1.1                        ``build/lsync_top_eco/``        ``make eco-sysref-count``, ``make signoff-1.1``
=========================  ==============================  ===========================================

========================  ===============================================
Level                     Whole sign-off (run 011)
========================  ===============================================
``lsync_lane``            ``SIGNOFF PASS lsync_lane: 29 passed``
ECO'd ``lsync_top``       ``SIGNOFF PASS lsync_top_eco_sysref: 31 passed``
========================  ===============================================

The ECO adds 400 cells and removes 294, all of the old read multiplexer of
``access_rdata[15:0]``, moves and resizes no cell of the release, and routes
1,266 nets again, within the targets of 519, 294, 0, 0 and 1,605 that the
specification derives before the run. Setup slack goes from +0.536 to
+0.413 ns, on the counter's carry chain, and hold stays at +0.060 ns.

``make signoff`` writes the views of the ECO'd top from
``build/lsync_top_eco/`` under ``build/handoff/lsync_top/``, and they agree
with sign-off within 0.4 ps. The lane's views are those of release 1.0.1.

The bring-ups with layout delays now leave the crossing limits of the
synchronizer stages out of the delay file. The cell models turned an
asynchronous edge inside those limits into an unknown, which ended two
fast-delay bring-ups of the ECO'd netlist (run 011 record). With the fix all
16 pass at 72 cycles.

Open items
~~~~~~~~~~

- The open items of release 1.0.1 stay open: the 5 shift-mode lane boundary
  misses, 26 one-track global-route overflows, lane mutant 103 with a
  written proof only, and the top's mutant scores of 86.7% general and 95%
  control.

Release 1.0.1
-------------

Release 1.0.1 is the commit tagged ``v1.0.1``. Its figures come from run 010,
in which ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from a
clean checkout beside a copy of the locked limits. That run is now ``make
signoff-1.0.1``, since ``make signoff`` gives the later releases. The layouts are those of release 1.0 at the lane and a top
rebuilt against the new lane views. The release changes what integration
receives and the checks behind it:

- The lane's timing views, which the top's flow, its stand-alone sign-off and
  its hand-off read, are written from sign-off's extraction of the signed-off
  lane, one corner a session. They agree with the lane's extracted netlist
  within 2.2 ps, where release 1.0's differed by up to 92.3 ps.
- Every timing of the project reads the platform's copy of the cells'
  Liberty, revision 0.1.3, which sign-off reads. Release 1.0's own checks
  read the kit's revision 0.1.4, which made one lane path 0.27 ns slower.
- The hand-off insertion table is measured at every sink of each clock, so
  its clk_qtr row is right as written.
- The hand-off constraints come as one file for each mode and corner, each
  counting its port budgets from the register that sign-off uses at that
  corner. The views agree with sign-off within 0.4 ps.
- New own checks: the lane views against the lane's netlist, the top's
  stand-alone lane boundaries against flat timing, the views' extraction
  against the lane's sign-off run, a parasitics count of every loaded net,
  and a stricter antenna deck on the merged GDS of both levels.

========================  ===============================================
Level                     Whole sign-off (run 010)
========================  ===============================================
``lsync_lane``            ``SIGNOFF PASS lsync_lane: 29 passed``
``lsync_top``             ``SIGNOFF PASS lsync_top: 30 passed``
========================  ===============================================

The top's stand-alone setup slack is +0.536 ns and its hold +0.061 ns. Flat
timing gives +0.517 ns of setup and +0.040 ns of hold. ``make handoff``
writes the same views as release 1.0, with the constraints as
``lsync_top.MODE.CORNER.sdc`` in place of one file for each mode.

Open items
~~~~~~~~~~

- The top's stand-alone shift-mode setup through the lanes' scan inputs is up
  to 19.6 ps pessimistic against flat timing (5 of 64 boundary figures over
  10 ps). The lane view lumps the 86 fF wire behind scan_in[3] into the pin.
  Moving the scan trees' roots to their pins left router violations at the
  lane's SRAM pins, so the lane was kept as signed off.
- The top's global route keeps 26 one-track overflows.
- Lane mutant 103 survives with a written proof only, and the top's mutant
  scores are 86.7% general and 95% control.

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0``. Its figures come from run 009 at
commit 12541ea, in which ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both
levels from a clean checkout with an empty build folder in 4,901 s. The
commits between 12541ea and the tag add run records, documents and the
bring-up results, and put the four-state simulation into ``make
own-checks``. They change no RTL, constraint, layout script or sign-off
configuration.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Whole sign-off (run 009)
     - Release run against the record
   * - ``lsync_lane``
     - ``SIGNOFF PASS lsync_lane: 28 passed``
     - ``SIGNOFF PASS lsync_lane: 29 passed``, record 17 of 17
   * - ``lsync_top``
     - ``SIGNOFF PASS lsync_top: 29 passed``
     - ``SIGNOFF PASS lsync_top: 30 passed``, record 19 of 19

The lock check is not applicable in a checkout that has no locked copy of the
limits beside it. Where there is one, it runs and passes, so the counts are 30
and 31 in place of 28 and 29.

The project's own checks pass on the same databases: flat timing across the
hierarchy in both modes at both corners (func setup +0.243 ns slow, hold
+0.022 ns fast), the clock report at both corners (largest insertion
3.051 ns, crossing skew 0.167 ns), the summed IR drop (VDD 0.218%, VSS
0.200%), the scan shift with a bring-up after it, the four-state simulation
and the lane channels.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views of each level under
``build/handoff/lsync_lane/`` and ``build/handoff/lsync_top/``, and
``make handoff-check`` reads them back and compares them with sign-off.

============================  ==================================================
View                          Files
============================  ==================================================
layout                        ``NAME.gds``, ``NAME.lef``
netlist                       ``NAME.v``
timing                        ``NAME_slow_1p08V_125C.lib``,
                              ``NAME_typ_1p20V_25C.lib``,
                              ``NAME_fast_1p32V_m40C.lib``, each written with
                              one corner loaded
parasitics                    ``NAME.CORNER.spef`` at the same three corners
constraints                   ``NAME.func.sdc``, ``NAME.shift.sdc``
============================  ==================================================

In run 009 the views agreed with sign-off within 1.6 ps in the lane and 4.2 ps
in the top (tolerance 5 ps).

Open items
~~~~~~~~~~

- The top's global route keeps 21 one-track overflows, so the floorplan
  criterion of zero overflow is not met. The detailed route finishes with no
  violation.
- Lane mutant 103 survives. A written proof in the verification guide shows
  that no top output changes, and the proof is not machine-checked.
- The top's mutant scores are 86.7% over all modules and 95% in control
  logic. The survivors are listed in the verification guide.
- The lane views that the top's flow and its stand-alone sign-off read were
  written from the router's extraction and are up to 87 ps optimistic on
  clock-to-output. Flat timing, which reads both extracted netlists, passes
  and is the arbiter for release 1.0.
- The hand-off insertion table gives the clk_qtr row as 4.29 to 4.90 ns at
  the slow corner, because the latency report counts the path to the clk_qtr
  gate twice. The flat clock report's figure, 3.051 ns for the largest
  insertion, stands for it in the integration notes.

Figures of earlier releases
---------------------------

The targets are the specification's, at each grade's clk_dev period. The
figures of each column come from these runs:

- Release 1.1 at 180 MHz is run 011, whose layouts were built at commit
  0a8f33c and checked at 23671c9. Run 012 at e05a846 and run 015 rebuilt
  them byte for byte. The latency and power are run 012's (its bring-ups ran
  at a895287 on run 011's netlists), and the global route count is run 010's
  at 4ae38fa, from the top that the ECO starts from. The release is tag
  ``v1.1.1`` at d54fa41.
- Release 1.2 at 200 MHz is run 015, whose layouts and sign-off ran at
  fe235be and whose own checks and hand-off views ran at 952fbed. The
  release is tag ``v1.2`` at 25b5803.
- Release 1.3 at 180 MHz and at 200 MHz is run 017, whose layouts, sign-off,
  own checks, hand-off views and netlist checks ran at e2e7cb8 in one clean
  clone. The release is tag ``v1.3`` at e2e7cb8. Run 026 built its 200 MHz
  layouts again byte for byte and signed them off with the same figures.
- Release 2.0 at 180 MHz is run 026, which built and signed off both of its
  levels, with every own check, spare check, netlist check and hand-off view,
  in one clean clone at 94647a7 (tag ``v2.0``).
- Releases 2.1 at 180 MHz and 1.4 at 200 MHz are run 029, which built and
  signed off their four levels in one clean clone, at 1d2f17b for release
  2.1's top and at 1c6ac83 for the other levels (its record gives each step).
  Run 030 rebuilt both lanes and both tops byte for byte at bfe8845.

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Target
     - Specification
     - 1.1, 180 MHz
     - 1.2, 200 MHz
     - 1.3, 180 MHz
     - 1.3, 200 MHz
     - 2.0, 180 MHz
     - 2.1, 180 MHz
     - 1.4, 200 MHz
   * - setup, slow corner with 5% OCV, both modes
     - slack >= 0
     - lane +0.489 ns, top +0.413 ns, flat +0.413 ns
     - lane +0.501 ns, top +0.326 ns, flat +0.325 ns
     - lane +0.489 ns, top +0.413 ns, flat +0.413 ns
     - lane +0.501 ns, top +0.326 ns, flat +0.325 ns
     - lane +0.632 ns, top +0.815 ns, flat +0.631 ns
     - lane +0.698 ns, top +0.624 ns, flat +0.623 ns
     - lane +0.364 ns, top +0.362 ns, flat +0.364 ns
   * - hold, slow and fast, both modes
     - slack >= 0
     - lane +0.062 ns, top +0.060 ns, flat +0.039 ns (fast)
     - lane +0.058 ns, top +0.054 ns, flat +0.024 ns (fast)
     - lane +0.062 ns, top +0.060 ns, flat +0.039 ns (fast)
     - lane +0.058 ns, top +0.054 ns, flat +0.024 ns (fast)
     - lane +0.078 ns, top +0.073 ns, flat +0.073 ns (fast)
     - lane +0.034 ns, top +0.088 ns, flat +0.035 ns (fast)
     - lane +0.042 ns, top +0.007 ns, flat +0.007 ns (fast)
   * - uncertainty
     - 3% setup, 50 ps hold
     - 0.167, 0.334 and 0.667 ns setup, sign-off's sdc check passes
     - 0.15, 0.30 and 0.60 ns setup, sign-off's sdc check passes
     - 0.167, 0.334 and 0.667 ns setup, sign-off's sdc check passes
     - 0.15, 0.30 and 0.60 ns setup, sign-off's sdc check passes
     - 0.167, 0.334 and 0.667 ns setup, sign-off's sdc check passes
     - 0.167, 0.334 and 0.667 ns setup, sign-off's sdc check passes
     - 0.15, 0.30 and 0.60 ns setup, sign-off's sdc check passes
   * - insertion to every functional sink
     - <= 5.1 ns
     - 2.967 ns slow, 1.258 ns fast, flat
     - 3.036 ns slow, 1.313 ns fast, flat
     - 2.967 ns slow, 1.259 ns fast, flat
     - 3.036 ns slow, 1.313 ns fast, flat
     - 3.015 ns slow, 1.319 ns fast, flat
     - 3.102 ns slow, 1.375 ns fast, flat
     - 2.941 ns slow, 1.276 ns fast, flat
   * - skew within each domain
     - <= 0.6 ns
     - 0.163 ns slow (clk_dev)
     - 0.297 ns slow (clk_dev)
     - 0.163 ns slow (clk_dev)
     - 0.297 ns slow (clk_dev)
     - 0.250 ns slow (clk_dev)
     - 0.355 ns slow (clk_dev)
     - 0.254 ns slow (clk_dev)
   * - skew on clk_dev and divided-clock crossings
     - <= 0.6 ns, both corners
     - 0.196 ns slow, 0.065 ns fast
     - 0.246 ns slow, 0.089 ns fast
     - 0.196 ns slow, 0.065 ns fast
     - 0.246 ns slow, 0.089 ns fast
     - 0.149 ns slow, 0.121 ns fast
     - 0.207 ns slow, 0.138 ns fast
     - 0.182 ns slow, 0.083 ns fast
   * - lane clock pins
     - within 0.1 ns
     - 0.030 ns slow, 0.009 ns fast
     - 0.034 ns slow, 0.015 ns fast
     - 0.030 ns slow, 0.009 ns fast
     - 0.034 ns slow, 0.015 ns fast
     - 0.037 ns slow, 0.020 ns fast
     - 0.048 ns slow, 0.027 ns fast
     - 0.047 ns slow, 0.025 ns fast
   * - lane boundaries, stand-alone against flat
     - within 10 ps
     - 19.8 ps (5 shift-mode misses, listed)
     - 8.2 ps
     - 19.8 ps (5 shift-mode misses, listed)
     - 8.2 ps
     - 8.9 ps (scan inputs buffered at their pins)
     - 6.3 ps (scan inputs buffered at their pins)
     - 7.4 ps
   * - partition utilization and outline
     - 52%, 2:3
     - 51.8% at the floorplan, 56.4% routed, 693.60 x 1,035.72 um
     - 51.8% at the floorplan, 56.7% routed, the same outline
     - the lane of release 1.1, unchanged
     - the lane of release 1.2, unchanged
     - 51.8% at the floorplan, 57.3% routed with spares, 693.60 x
       1,035.72 um
     - 51.8% at the floorplan, 57.3% routed with spares, 694.08 x
       1,035.72 um
     - 52.0% at the floorplan, 56.7% routed, 693.12 x 1,031.94 um
   * - top channels between partitions
     - <= 30 um
     - 20.16 um
     - 20.16 um
     - 20.16 um
     - 20.16 um
     - 20.16 um
     - 20.16 um
     - 20.16 um
   * - routing layers
     - lane Metal1 to Metal5 with its supply on TopMetal1, top up to
       TopMetal2
     - both levels routed without violations
     - both levels routed without violations
     - the ECO routed without violations
     - the ECO routed without violations
     - both levels routed without violations
     - both levels routed without violations
     - both levels routed without violations
   * - global route of the top before detailed routing
     - no overflow
     - 26 one-track edges (open)
     - 8 one-track edges (listed)
     - no edge over capacity in the ECO's incremental routes; the start keeps
       its 26
     - no edge over capacity in the ECO's incremental routes; the start keeps
       its 8
     - lane none; top 2 one-track edges (1 before repair), listed miss
     - lane none; top 5 one-track gcell edges (8 before repair), listed miss
     - lane none; top 5 gcell edges, one by two tracks and
       four by one (3 before repair), listed miss
   * - static IR drop per rail
     - <= 3% (1.5% per level)
     - VDD 0.206%, VSS 0.199% summed (lane 0.098%, top 0.108%)
     - VDD 0.260%, VSS 0.232% summed (lane 0.139%, top 0.121%)
     - VDD 0.206%, VSS 0.199% summed (lane 0.098%, top 0.108%)
     - VDD 0.260%, VSS 0.232% summed (lane 0.139%, top 0.121%)
     - VDD 0.246%, VSS 0.305% summed (lane 0.099% and 0.097%, top 0.147% and 0.208%)
     - VDD 0.227%, VSS 0.238% summed (lane 0.097% and 0.102%, top 0.131% and 0.136%)
     - VDD 0.225%, VSS 0.219% summed (lane 0.108% and 0.101%, top 0.117% and 0.118%)
   * - latency at zero cable delay
     - <= 80 cycles, the same on every bring-up
     - 72 cycles, spread 0 over 16 bring-ups at RTL and on both routed
       netlists with and without layout delays
     - 72 cycles, spread 0 over 16 bring-ups in the same 7 configurations
     - 72 cycles, spread 0 over 16 bring-ups at RTL and on the ECO'd netlist
       with and without layout delays
     - 72 cycles, spread 0 over 16 bring-ups in the same 4 configurations
     - 72 cycles, spread 0 over 16 bring-ups at RTL and on both routed
       netlists with and without layout delays
     - 72 cycles, spread 0 over 16 bring-ups at RTL and on both routed
       netlists with and without layout delays
     - 72 cycles, spread 0 over 16 bring-ups at RTL and on both routed
       netlists with and without layout delays
   * - throughput
     - 2 samples per lane per clk_dev cycle
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - size
     - about 78,000 cells and 12 SRAMs (17,000 a lane, 10,000 at the top)
     - lane 17,739 placed (14,192 synthesized), top 19,292 placed (6,949
       synthesized), 12 SRAMs
     - lane 17,952 placed (14,285 synthesized), top 19,527 placed (6,934
       synthesized), 12 SRAMs
     - lane as 1.1, top 6,948 synthesized, 147 logic cells added and 153
       removed by the ECO, 12 SRAMs
     - lane as 1.2, top 6,947 synthesized, 99 logic cells added and 91 removed
       by the ECO, 12 SRAMs
     - lane 18,100 placed (14,192 synthesized), top 20,723 placed
       (6,940 synthesized), 12 SRAMs; without spares and their ties
       lane 17,720 and top 20,143, against release 1.3's 19,286
       at the top (listed miss)
     - lane 18,211 placed (14,266 synthesized), top 19,568 placed
       (6,953 synthesized), 12 SRAMs; without spares and their ties
       lane 17,831 and top 18,958, within release 1.3's 19,286 at the top
     - lane 17,818 placed (14,229 synthesized), top 18,195 placed
       (6,940 synthesized), 12 SRAMs
   * - spare cells
     - about 3% of the cell area, every logic cell within the specification's
       spacing of a spare of each kind
     - none
     - none
     - none
     - none
     - lane 38 groups, 5,930 um2, within 144.3 um of 150; top 58 groups,
       9,050 um2, within 268.1 um of 300
     - lane 38 groups, 5,929 um2, within 138.1 um of 150; top 61 groups,
       9,518 um2, within 279.4 um of 300
     - none
   * - power, typical corner, workload run
     - from sign-off
     - lane 35.7 mW, top with its lanes 173.9 mW
     - lane 39.6 mW, top with its lanes 193.0 mW
     - lane 35.7 mW, top with its lanes 173.9 mW
     - lane 39.6 mW, top with its lanes 193.0 mW
     - lane 36.3 mW, top with its lanes 178.5 mW, of which the spares
       1.7 mW, over release 1.3's 173.9 mW plus the spares' power, 175.6 mW
       (listed miss)
     - lane 36.2 mW, top with its lanes 178.5 mW, over release 1.3's
       173.9 mW plus the spares' power, 175.6 mW (listed miss)
     - lane 39.4 mW, top with its lanes 192.0 mW
   * - DRC and LVS
     - clean
     - both levels clean by sign-off's decks with the kit's extra rules, no
       antenna marker in either GDS under the strict deck
     - both levels clean by sign-off's decks with the kit's extra rules, no
       antenna marker in either GDS under the strict deck
     - both levels clean by sign-off's decks with the kit's extra rules, no
       antenna marker in either GDS under the strict deck
     - both levels clean by sign-off's decks with the kit's extra rules, no
       antenna marker in either GDS under the strict deck
     - both levels clean by sign-off's decks with the kit's extra rules, no antenna marker in either GDS under the strict deck
     - both levels clean by sign-off's decks with the kit's extra rules, no
       antenna marker in either GDS under the strict deck
     - both levels clean by sign-off's decks with the kit's extra rules, no
       antenna marker in either GDS under the strict deck
   * - register port reset behaviour
     - every row of the reset outcome table in *Ugento-LSYNC
       specification*, section Register port correction (release 1.3)
     - listed fault, rst_dev_n pulses of 40 ns and more
     - listed fault, rst_dev_n pulses of 40 ns and more
     - corrected: pulses of 2 ns and more; the reset sweep and the locked
       ack_reset run pass, and the sweep fails on the released port
     - corrected: pulses of 2 ns and more; the reset sweep and the locked
       ack_reset run pass, and the sweep fails on the released port
     - corrected: pulses of 2 ns and more; the reset sweep and the locked
       ack_reset run pass in sign-off's bench
     - corrected: pulses of 2 ns and more; the reset sweep and the locked
       ack_reset run pass in sign-off's bench
     - corrected: pulses of 2 ns and more; the reset sweep and the locked
       ack_reset run pass in sign-off's bench
   * - code error runs
     - four consecutive errored octets from WAIT to DATA return the lane
       to CGS (*Ugento-LSYNC interface*, section Code-group sync, ILAS
       and the data phase)
     - not corrected
     - not corrected
     - not corrected
     - not corrected
     - not corrected
     - corrected: ``errors_run`` passes in sign-off's bench, and fails on
       the released lane at 5.555 ns with 28 kept links
     - corrected: ``errors_run`` passes in sign-off's bench, and fails on
       the released lane at 5.0 ns with 28 kept links
   * - SYNC~ after an aligning edge one edge before a rising boundary
     - no rise off a boundary of the alignment in force (*Ugento-LSYNC
       interface*, section Link start)
     - not corrected, the same logic as release 2.1 (not simulated)
     - not corrected, the same logic as release 2.1 (not simulated)
     - not corrected, the same logic as release 2.1 (not simulated)
     - not corrected, the same logic as release 2.1 (not simulated)
     - not corrected, the same logic as release 2.1 (not simulated)
     - not corrected: ``align_boundary`` fails on its sources at 5.555 ns
       with a one-cycle rise
     - not corrected: ``align_boundary`` fails on its sources at 5.0 ns
       with a one-cycle rise
