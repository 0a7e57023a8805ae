006: lane outputs spread and signed off again
=============================================

The top's landing registers moved into the bank channel under each lane
(run 007), and each lane bit must then cross set A on a TopMetal1 track of its
own. The lane's 64 data outputs and ``out_valid`` had been bunched by the pin
placer into 54 um of the south edge (x = 358 to 412 um), about 16 TopMetal1
tracks for 65 wires, and the top's global route overflowed TopMetal1 by 752
over set A. The lane now places these 65 pins itself, 10.08 um apart on Metal4
along the whole south edge outside the middle window, and the pin placer puts
the others around them.

The scan chains were also ordered wrongly. The snake order sorted by band
first and by position last, so the position decided the order and consecutive
flops hopped between bands. At the top about 300 chain wires crossed set A.
The chains now walk band by band, which also shortened the lane's wire from
1.263 m to 0.745 m.

Both changes are at commits ac150fc and 1d811e4. ``make lane-signoff`` ran the
whole sign-off on the result with ``--record``::

  SIGNOFF PASS lsync_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ======================  ======================
Figure (sign-off)                  run 003                 run 006
=================================  ======================  ======================
setup slack, func                  +0.332 ns slow          +0.489 ns slow
hold slack                         +0.051 ns fast          +0.062 ns fast
shift setup, slow                  +17.98 ns               +17.72 ns
clock latency, mean                1.044 ns                0.989 ns
clock skew                         0.171 ns                0.106 ns
port skew                          0.086 ns                0.066 ns
wire                               1.263 m                 0.745 m
router violations, DRC, LVS        0, clean, clean         0, clean, clean
placed cells                       18,783                  17,739
die                                693.60 x 1,035.72 um    693.60 x 1,035.72 um
power, IR drop                     39.6 mW, 0.23%          35.7 mW, 0.098%
=================================  ======================  ======================

The die area, 718,375 um2, meets the new goal of 698,000 to 733,000 um2.

Not covered here
----------------

The IR figure feeds the lane at every TopMetal1 pin, so the drop of the top's
straps comes on top of it (the project's summed check). The lane's timing views
for the top are written by the flow's own extraction, whose slow clock to
output is about 87 ps earlier than that of the hand-off views, so the top's
stand-alone timing on paths out of the lanes is optimistic by up to that much.
Flat timing reads both levels' extracted netlists and is not affected.

.. image:: img/006_lane_final.png
   :width: 300
