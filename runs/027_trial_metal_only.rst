027: the trial metal-only change of release 2.0
===============================================

``make RESPIN=r2 eco-trial`` changed a copy of release 2.0's routed top (run
025's layout in the working build, byte-equal to run 026's) with its spares
alone, and ``make RESPIN=r2 eco-trial-checks`` and ``eco-trial-signoff``
checked it there, with the trial's files as committed in ebf0707. The level is ``lsync_top_r2_trial``. It is
recorded and not shipped.

The change
----------

The RTL patch ``eco/trial_spare/rtl.patch`` applies to release 1.3's patched
sources. Bit 0 of ERRORS (``SYSREF_PHASE``) reads inverted, and bit 0 of
SCRATCH resets to 1. Neither register is read by sign-off's workload, so the
layout group's power and IR checks run the locked bench unchanged. Every flop
of the kit resets to 0, so SCRATCH bit 0 keeps its flop and holds the inverse:
one spare inverter before D and one after Q for the read path, with the scan
chain on the flop's own Q.

===========================  ===============  ====================  ==============================
Function                     Spare            Place (um)            Pins, distance
===========================  ===============  ====================  ==============================
ERRORS bit 0 read inverter   spare_36_inv1    274.56, 493.29        ``_05619_/B1`` 141.8 um
SCRATCH bit 0 D inverter     spare_11_inv2    38.88, 576.45         ``_06163_/Y`` 204.4 um, D 148.2 um
SCRATCH bit 0 Q inverter     spare_11_inv1    36.96, 576.45         Q 134.9 um, ``rebuffer3181/A`` 124.4 um
===========================  ===============  ====================  ==============================

The stage held the wires of 20,704 unchanged nets and routed the changed ones
by an incremental global route and a detailed route, with no repair, no fill
change and antennas cured by metal bridges alone. The router still moved two
unchanged nets aside (``_01315_`` and ``net8845``). The stage tried other
spares to avoid that and took the best of two tries::

  flow: try with 754 um of spare distance: 2 unchanged nets moved aside by the router: _01315_, net8845
  flow: router violations: 0, nets breaking antenna rules: 0
  flow: 129654 cells, none added, removed, moved or resized

The change list has no cell added, removed, resized or moved, and 10 nets
rerouted: 3 new, 5 changed and the 2 moved aside. The changed nets are 131 um
to 223 um long.

==========================  ==============  ==============  ==============  ==============
Changed path, slack (ns)    slow setup      slow hold       fast setup      fast hold
==========================  ==============  ==============  ==============  ==============
ERRORS read, start          2.221           2.394           4.118           0.947
ERRORS read, trial          1.844           2.586           3.968           1.021
SCRATCH D, start            2.106           0.933           4.071           0.348
SCRATCH D, trial            1.990           1.070           4.018           0.405
SCRATCH Q, start            2.236           1.225           4.121           0.459
SCRATCH Q, trial            2.044           1.485           4.044           0.569
==========================  ==============  ==============  ==============  ==============

The level's worst slacks stay those of the start: +0.99 ns of setup and
+0.26 ns of hold at the slow corner, +0.09 ns of hold at the fast one.

Checks
------

``make RESPIN=r2 eco-trial-checks`` proved the routed trial netlist equal to
the RTL with the trial's patch, and its bad twin, with one NAND turned into a
NOR, failed as it must::

  grade checks: the changed top is rejected, as it must be
  trial checks: PASS, grade-equivalence-top grade-equivalence-top-bad

``make RESPIN=r2 eco-trial-signoff`` ran sign-off's logic, timing, layout and
decks groups, and every check of them passed::

  PASS  frozen       3 of 3 items passed, 251 s
  PASS  lvs          11 of 11 items passed, 1637 s
  PASS  drc          3 of 3 items passed, 5191 s
  SIGNOFF PARTIAL lsync_top_r2_trial (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``[frozen]`` keeps ``base_layers``, ``pins`` and ``outline`` against the
start, and sign-off counts 0 cells added, removed, resized or moved and 10
nets rerouted. Its figures are +0.815 ns of setup and +0.073 ns of hold,
within 1 ps of the 2.0 top's, and 0 router and DRC violations. The lane's
sign-off report that the top's checks read is run 026's, copied into the
working build with the lane's GDS, because the lane there is byte-equal to
run 026's lane.

.. image:: img/027_trial_region.png
   :width: 600

The picture is the area from (0, 380) to (460, 720) um, which holds both
claimed groups and the register bank cells that the change reaches; the
changed nets are not picked out in it.

Unmet: the configuration's goal of at most 9 rerouted nets (the 3 new nets
and the 6 start nets whose pins change) is missed by the 2 nets that the
router moved aside, 10 rerouted. The goals check is in none of the four groups,
so the run above does not judge it. The stage takes back a route that moves
a net beside a claimed spare and tries the next spare within 100 um more
distance, and keeps the try with the fewest moved nets. ``_01315_`` moved
beside the register in every try, and passing over ``spare_11_inv1`` left no
spare within 100 um, so both moves stayed. On three earlier starts of the
working build every other net kept its wires.

Not run: sign-off's function group, because the locked bench and model hold
the released behaviour of the two registers, and a bench run of the changed
function.
