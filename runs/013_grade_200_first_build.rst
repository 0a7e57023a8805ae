013: the 200 MHz grade's first build
====================================

The grade was built from the released sources and scripts with only its
constraints changed (commit f721c5c, the top from 7f12273): clk_dev 5.0 ns,
setup uncertainty 0.15, 0.30 and 0.60 ns, the crossing bound 5.0 ns, and the
lane's and top's port budgets as at 180 MHz. Synthesis targeted 5.0 ns. No
setting of the layout changed.

The paths that came within 0.54 ns of the clock at 180 MHz were read first.
Synthesis and repair at 5.0 ns gave each of them more than that margin back,
so the first build needed no fix for timing:

=============================================================  ===========  ============
Worst path of its kind                                         180 MHz      200 MHz
                                                               (run 011)    (this run)
=============================================================  ===========  ============
lane recovery, ``rst_n`` to ``u_regs/active``                  +0.489 ns    +0.510 ns
lane setup, ``u_lmfc`` to the packer and ``u_dbuf/read_word``   +0.517 ns    +0.446 ns
at 180 MHz, ``u_dbuf/read_offset`` to ``read_word`` at 200
top setup, SYSREF_COUNT carry chain at 180 MHz, now            +0.413 ns    +0.302 ns
``request_shared`` to ``request_lane``
top recovery, ``u_rst_dev_sync`` to the corner turn            +0.535 ns    +0.512 ns
lane hold (fast)                                               +0.062 ns    +0.051 ns
top hold (fast)                                                +0.060 ns    +0.046 ns
=============================================================  ===========  ============

The top's figures are sign-off's slack and electrical checks alone (``--only
slack,electrical``, 42 and 19 items passed), read on the placed lane's
views. The lane had its whole sign-off:

::

  SIGNOFF FAIL lsync_lane_200 (not signed off): 27 passed; failed: power, ir, record
  fail period: no clock of the mode func runs in the workload test=workload,seed=1,period_ns=5.0

The lane's bench places a fifth lane beside the design for the port check of
release 1.1.1, and that lane's clock runs only in the ``bringup`` runs. The
power check found a lane whose clock stood still in the workload run and took
no power figure, and the IR check has none without it. The same two checks
fail on release 1.1.1's lane at 180 MHz (``--only power,ir``, 422 s). Run 012
signed the lane off before the port check was added, and the function checks
run after it left power out. The port check now runs as a bench of its own in
the lane's sign-off of both grades.

The record check has no row for the new level until a run with ``--record``.

Top global route
----------------

The grade's top left the first global route with 38 gcell edges over the
adjusted capacity and the route after repair with 17, against 8 and 26 on
release 1.1::

  [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.
  [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.

Of the 16 edges in the repaired route's report, 11 are TopMetal1 columns over
the corner-turn SRAMs of set A (capacity 1, usage 2), where a lane data net to
its landing register shares the column with a scan enable branch, a register
bank net or another data net whose repair buffer stands off its column. The
other 5 are horizontal, at the top of the clock channel under the lanes'
configuration pins (capacity 24 to 27), where the configuration chains end
and the time buses of the landing registers turn west.

Lane boundary
-------------

``make GRADE=200 check-lane-boundary`` passed on this lane with 4.8 ps at
most: the 5 misses of release 1.1 through the scan inputs did not appear at
200 MHz. The scan inputs were still buffered at their chain heads, up to about
1 mm from the pins, and the lane's slow view gave scan_in[1] to [3] 61.5 to
65.9 fF.

.. image:: img/013_top_200_first.png
   :width: 600

Not run: the top's whole sign-off, the own checks and the hand-off views.
