009: both levels from a clean checkout
======================================

Run 008 left six slew pins and two input ports without a buffer. The six pins
lie on scan nets that the modes hold constant, so the flow's timer never
measured their slew, and on a hold buffer that hold repair added after the
slew repair. The repair stage on the routed wires now runs in two rounds:
design rules are repaired after hold repair and again on the rerouted wires,
with the scan ports' case analysis lifted in the func mode, and every input
and output port gets a buffer of its own. A 1 mm scan input net read 0.46 ns
of slew in the router's extraction and 0.71 ns in sign-off's, so slew is
repaired to 65% of its limit. The fix passed sign-off's electrical check on
its own (``--only electrical``) in a second build folder before this run.

The run started from a clean clone of commit 12541ea with an empty build
folder, with ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt both levels
from the RTL, ran the whole sign-off of each with ``--record``, then the
project's own checks and the hand-off views. The top's ``final.def`` has the
same checksum as the one built in the second folder with six threads, and the
lane's the same as run 006's.

Both levels pass, and their figures are the records of ``runs/signoff.csv``::

  SIGNOFF PASS lsync_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Then ``signoff run --release`` ran at each level in the same clone, against
these records::

  SIGNOFF PASS lsync_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS lsync_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check compared 17 figures of the lane and 19 of the top. The lock
check is not applicable in a clean clone, which has no copy of the locked
limits beside it. The lane's run took 23 minutes and the top's 44, of
which the kit's extra DRC decks took about 30.

=================================  ======================  ======================
Figure (sign-off)                  lsync_lane              lsync_top
=================================  ======================  ======================
setup, func, slow                  +0.489 ns               +0.697 ns
hold, fast                         +0.062 ns               +0.037 ns
shift setup, slow                  +17.72 ns               +25.22 ns
IR drop (sign-off's own feed)      0.098%                  0.12% VDD, 0.11% VSS
electrical                         19 of 19                19 of 19
router violations, LVS             0, clean                0, clean
DRC                                clean                   clean
placed cells                       17,739                  19,149
mutants killed (general, control)  100%, 90%               86.7%, 95%
=================================  ======================  ======================

=================================  =============================================
Own check                          Result
=================================  =============================================
flat timing                        PASS: func setup +0.243 ns slow, hold
                                   +0.022 ns fast (into an SRAM address pin),
                                   shift hold +0.022 ns fast
clock report                       PASS: insertion 3.051 ns, skew 0.210 ns in a
                                   domain, 0.167 ns on a crossing, lane pins
                                   0.019 ns apart (``009_clock_report.txt``)
summed IR drop                     PASS: VDD 0.218% (lane 0.098%, top 0.119%),
                                   VSS 0.200%, against 3%
scan shift                         PASS: every chain of both levels shifts, and
                                   a bring-up after shifting reaches 72 cycles
channels                           PASS: lane channels 20.16 um, clock and bank
                                   channels 140 um
=================================  =============================================

At global route the top had 21 gcell overflows of one track each, in the
clock channel and over set A, so the floorplan's criterion of zero overflow
is not met, although the detailed route finished without violations.

.. image:: img/009_top_final.png
   :width: 600
