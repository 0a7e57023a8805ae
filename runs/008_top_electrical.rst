008: top repairs at the cause of run 007's electrical misses
============================================================

Run 007's sign-off failed only its electrical check. Run 008 (flow at commit
0017463, built in ``build/`` with the default four threads) fixed the three
causes found there:

- Every tied pin gets a tie cell of its own before global placement, as the
  lane already did, so timing-driven placement builds no buffer tree on a
  shared tie.
- The repair stage on the routed wires repairs slew and capacitance with a
  15% margin, for the 12% of wire capacitance that sign-off adds at the slow
  corner, and gives every output that meets logic a buffer of its own.
- The lane clock leaves are sized after routing to bring the lane pins level
  (spread 0.034 to 0.025 ns at slow in the router's extraction), and hold is
  repaired with a 0.06 ns margin, because flat timing of run 007 found the lane
  view 12 ps optimistic on lane inputs in shift at the fast corner.

The same sources built with six threads in a second build folder gave a
``final.def`` with the same checksum, so the layout does not depend on the
thread count.

Sign-off and flat timing
------------------------

The whole sign-off (``--record``) was stopped after 24 minutes, while the
extra DRC decks were still running, once the fix of run 009 had passed the
electrical check on its own. It wrote no figures. Every check that finished
passed but electrical:

.. code-block:: text

  FAIL  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer2016/A 0.7751 ns (at most 0.6)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_wdata[18], scan_in[0]

The six slew pins lie on scan nets (the scan enable tree and the scan inputs
of the lanes' chains), which the modes hold constant, so the timer of the flow
never measured them, and on one hold buffer that hold repair put in front of
``bf_start`` after the slew repair. Setup repair had taken out two input
ports' buffers. Run 009 repairs design rules after hold repair and again on
the rerouted wires, with the scan ports' case analysis lifted, and buffers
inputs as well as outputs.

=================================  ====================  ====================
Figure                             run 007               run 008
=================================  ====================  ====================
sign-off setup, func, slow         +0.089 ns             +0.706 ns
sign-off hold, fast                passed                +0.063 ns
slew pins over 0.6 ns, slow        100 listed            6
bare ports                         6                     2
flat timing, func setup            +0.027 ns             +0.243 ns
flat timing, hold, fast            -0.012 ns (shift)     +0.029 ns (shift)
lane clock pins, slow / fast       0.079 / 0.042 ns      0.019 / 0.005 ns
router violations                  0                     0
=================================  ====================  ====================

Run 007's setup figure is from the hand-off read-back of its layout, which
agreed with sign-off's slack check within 3 ps. Flat timing (``make
check-flat-timing``) passes on run 008 in both modes at both corners, and the
clock report is ``runs/008_clock_report.txt``. DRC of run 008 was stopped with
the sign-off run: of the decks that finished, none found a marker, and the
M4.d marker of run 007 inside lane 2 was gone.
