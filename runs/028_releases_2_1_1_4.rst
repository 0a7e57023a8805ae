028: releases 2.1 and 1.4 laid out, both lanes signed off
==========================================================

Releases 2.1 (``RESPIN=r21``, 180 MHz) and 1.4 (``GRADE=200 RESPIN=r14``) were
laid out from the sources with the code error run correction, in the working
build at commit c827f42, and both lanes were signed off there with
``make lane-signoff SIGNOFF_FLAGS=--record``::

  SIGNOFF PASS lsync_lane_r21: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_lane_200_r14: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures of the lanes: ``lsync_lane_r21`` setup +0.729 ns, hold
+0.047 ns, 36.18 mW; ``lsync_lane_200_r14`` setup +0.180 ns, hold +0.046 ns,
39.83 mW. The bench in both ran the new ``errors_run`` test inside the
``errors_link`` run, and mutants passed.

These layouts are not the releases: the correction's patch was changed after
this run, and run 029 built and signed off releases 2.1 and 1.4 again.

The tops were laid out to GDS, but neither top's sign-off, the own checks, the
hand-off views nor the netlist checks of the routed tops ran to the end: the
runs started at 14:15 UTC and were stopped with the session. The figures of the
tops below are the layout flow's own and the census's, not sign-off's.

Cause and fix
-------------

With the top's repairs barred from the delay cells (``sg13g2_dl*``), every
hold repair padded with buffers of 0.07 to 0.12 ns. The new settings of both
releases keep only the latches out, as in the lane. Laid out with the 200 MHz
grade's settings alone, release 1.4's top overflowed 24 gcell edges, 17 of
them in one TopMetal1 column over the SRAM rows at x = 569 um and 5 at the top
of the clock channel under the lanes (congestion report of the first build).
A build with the old dont-use list gave 19 edges before repair and 55 after,
so the delay cells did not cause them. Release 1.4 then took release 2.0's
TopMetal1 tracks, pipeline depths and lane pin spacing, without spares.

=========================================  ==========  ==========  ===========  ===========
Figure                                     2.0 top     2.1 top     1.2/1.3 200  1.4 top
=========================================  ==========  ==========  ===========  ===========
placed cells without spares and ties       20,143      18,529      n/m          18,576
hold repair cells                          3,043       1,203       2,274        1,025
edges over capacity before detailed route  2           2           8            3
flow's slow setup, fast hold (ns)          n/m         +1.33 +0.08 +0.62 +0.09  +0.35 +0.07
=========================================  ==========  ==========  ===========  ===========

The 1.2 column is a rebuild of ``make GRADE=200 top-route`` on this machine,
whose lane and top final.def equal run 017's SHA-256. Release 2.1's two edges
lie at x = 1,260 um, y = 555 to 583 um, the top of the clock channel under
lane 1, as in release 2.0.

Not run: sign-off of ``lsync_top_r21`` and ``lsync_top_200_r14``, the own
checks, spare checks, census of sign-off's files, hand-off views, equivalence
of the routed netlists and the 16 bring-ups on them, and CI at this commit.

.. image:: img/028_top_r21.png
   :width: 600

.. image:: img/028_top_200_r14.png
   :width: 600
