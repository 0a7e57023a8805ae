011: release 1.1, the SYSREF counter ECO
========================================

Release 1.1 adds SYSREF_COUNT at 0x001C as a functional ECO on the routed top
of release 1.0.1 (*Ugento-LSYNC specification*, section ECO: SYSREF edge
counter). The released RTL and scripts are unchanged. The patched RTL, model
and bench come from ``eco/sysref_count/``, and ``make eco-sysref-count``
changes a copy of the released database in ``build/lsync_top_eco/``.

The run
-------

The run started from a clean clone of commit 0a8f33c beside a copy of the
locked limits, with an empty build folder, as ``make signoff
SIGNOFF_FLAGS=--record``. It signed off the lane (``SIGNOFF PASS lsync_lane:
29 passed``), rebuilt the released top, whose ``final.def`` equals run 010's,
and built the ECO. The ECO's sign-off then stopped at once, because no step had
made the lane's typical view, which only sign-off reads. Commit 85efeea makes
the ECO's sign-off wait for it, and commit 23671c9 puts the steps after the
layouts into ``make signoff-1.1-eco``. With the clone at 23671c9 those steps
ran on the layouts already built, as ``make signoff-1.1-eco
SIGNOFF_FLAGS=--record``. The lane's sign-off was not repeated.

::

  SIGNOFF PASS lsync_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_top_eco_sysref: 31 passed; not applicable: rebuilt, faults, record

The ECO
-------

The changed logic step compared every register, macro and output input of the
patched synthesis (6,949 cells) with the release's by function: 16 new
registers (``u_reg_bank.sysref_count``) and 16 changed inputs
(``access_rdata[15:0]``), 234 gates to copy and 294 start cells to remove,
all known before any cell was placed. The change list
(``reports/eco_changes.rpt``) and sign-off's frozen check agree:

===============  ======  ======  ======================================================
Figure           Target  Result  What
===============  ======  ======  ======================================================
cells_added      519     400     234 copied gates, 16 scan flops, repair buffers
cells_removed    294     294     the old read multiplexer of access_rdata[15:0]
cells_resized    0       0       141 fill cells re-packed, no logic cell
cells_moved      0       0       every start cell locked while the new cells legalized
nets_rerouted    1,605   1,266   573 changed and 400 new nets, 294 removed
===============  ======  ======  ======================================================

The frozen check keeps ports, placement, pins, pin order, outline and clock
tree, with the 294 removed cells and the 16 new flops as its listed
exceptions. The counter's flops join the register bank's scan chain behind
``time_hold[71]`` and take five leaves of its clock tree under one buffer.

================================  =============  =============
Figure (sign-off)                 release 1.0.1  release 1.1
================================  =============  =============
setup, func, slow                 +0.536 ns      +0.413 ns
hold, func, fast                  +0.078 ns      +0.078 ns
setup, shift, slow                +20.35 ns      +20.25 ns
hold, shift, fast                 +0.061 ns      +0.060 ns
placed cells                      19,186         19,292
cell area                         329,448 um2    331,306 um2
IR drop (sign-off's own feed)     0.112%         0.112%
mutants killed (general, control) 86.7%, 95%     86.7%, 95%
DRC, LVS, router violations       clean, 0       clean, 0
================================  =============  =============

The new worst setup path is the counter's carry and saturation chain, from
``sysref_count[0]`` to ``sysref_count[9]``. The equivalence check proves the
final netlist equal to the patched synthesis in every register, and the rtl
check equal to the patched RTL.

Own checks and hand-off
-----------------------

``make signoff-1.1-eco`` ran the own checks on the ECO'd top with the lane of
the same run. All pass but the lane boundary, which misses on the same 5
shift-mode paths through the lanes' scan inputs as release 1.0.1.

=================================  =============================================
Own check                          Result
=================================  =============================================
flat timing                        PASS: func setup +0.413 ns slow (the
                                   counter), hold +0.062 ns fast, shift hold
                                   +0.039 ns fast
clock report                       PASS: insertion 2.967 ns slow and 1.258 ns
                                   fast, skew 0.163 ns in clk_dev, 0.196 ns on
                                   a crossing, lane pins 0.030 ns apart
summed IR drop                     PASS: VDD 0.206%, VSS 0.199%
scan shift                         PASS: every chain, and a bring-up after
                                   shifting
four-state run                     PASS on the patched RTL and bench
channels, lane extraction, views   PASS
lane boundary                      FAIL: 5 shift-mode misses, up to 19.8 ps,
                                   all pessimistic
strict antenna                     PASS: no marker on the lane's or the ECO'd
                                   top's GDS
hand-off views                     PASS: written and read back, within 0.4 ps
                                   of sign-off at both levels
=================================  =============================================

The ECO's netlist checks (``make eco-sysref-verify``, ``eco/sysref_count/verify.mk``)
ran on the same ECO database, whose ``final.def`` equals the one of this run:

=================================  =============================================
Check                              Result
=================================  =============================================
equivalence to the patched RTL     PASS, lanes and SRAMs compared at their pins,
                                   scan held off; the release's netlist fails
                                   on ``reg_rdata[0]``
16 bring-ups, zero delay           PASS, all at 72 cycles, with SYSREF_COUNT
                                   checked after each
16 bring-ups, slow layout delays   PASS, all at 72 cycles
16 bring-ups, fast layout delays   PASS, all at 72 cycles, once the delay file
                                   left out the synchronizers' crossing limits
                                   (below)
scan shift                         PASS: chain 18 grows from 1,214 to 1,230
                                   flops, no other chain changes
four-state run after reset         PASS; a run without reset fails
=================================  =============================================

With fast-corner delays, seeds 2 and 4 first ended with ``reg_ack`` unknown.
In seed 4 an asynchronous request reached the first stage of the register
port's request synchronizer 127 ps before the clk_dev edge, against a setup
limit of 128 ps. In seed 2 the power-up reset release reached both clk_mgmt
reset synchronizer flops 81 ps before the clock, against a recovery limit of
86 ps, which left the clk_mgmt side's ``settle`` counter unknown for good; the
first register access, the new SYSREF_COUNT read, then carried the unknown to
``reg_ack``. In each case the cell model turned a limit that an asynchronous
crossing misses by design into an unknown that the next stage kept, where the
silicon settles to old or new data. The release's bring-ups had never left
those limits out and passed because no edge happened to land in a window; in
the ECO the clk_mgmt arrival moved by about 5 ps.

Commit d217fd9 leaves the setup and hold of the three synchronizer first
stages and the recovery and removal of the six reset synchronizer flops out of
the top's delay file, as the ``[[crossing]]`` entries of the sign-off
configuration name them, and keeps every other check. Seeds 2 and 4 then pass
at the fast corner on the ECO'd netlist and on the release's, with no timing
check failing.
With the fix, all 16 fast-delay bring-ups of the ECO'd netlist ran again
and pass at 72 cycles, with no timing check failing in or out of reset. The
slow-delay bring-ups passed before the fix and were not run again.


.. image:: img/011_eco_region.png
   :width: 600

The picture (``make eco-sysref-picture``) shows the 400 added logic cells in
red and the 294 removed cells in blue at their old places, with 20 um around
them. The counter stands in a window of free rows west of lane 0, and the new
read multiplexer lies between its data registers and the read data register
in the clock channel.
