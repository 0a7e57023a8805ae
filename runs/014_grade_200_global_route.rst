014: the 200 MHz grade's top global route
=========================================

The grade's top must reach detailed routing without a gcell edge over the
global router's adjusted capacity. Two series of layout trials on the grade's
top (commit 990d014 and its parents, each in a build of its own) read the
congestion reports of both global routes, the routing guides and pictures of
set A, and changed placement settings that only the grade would turn on.
None reached zero, and none was taken. This record gives what they showed.

Where the overflow is
---------------------

The route after repair is the one that detailed routing gets. On the grade's
top with the lanes' scan inputs buffered at their pins (990d014) it has 8
edges over by one track::

  [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

=========================================  =====  ===============================================
Place                                      Edges  Nets there
=========================================  =====  ===============================================
top of the clock channel, 15 um under      3      the register bank's request and answer chains,
lanes 0, 2 and 3 (Metal3, Metal5)                 which all end at one depth, the landing time
                                                  buses turning west, and repair buffers on that
                                                  line (capacity 24 to 25)
west strip at set A's corners              2      register port and register bank logic against
(Metal2, Metal4)                                  the SRAM edge (capacity 17)
TopMetal1 over set A, north edge           2      a lane data net and another net in one column
=========================================  =====  ===============================================

Over an SRAM only Metal5, TopMetal1 and TopMetal2 are free, and TopMetal1 is
the only vertical layer there. Its routing tracks stand 2.28 um apart, a wire
and its spacing take 3.28 um, and the 30% reserve that keeps the detailed
route clean leaves one wire in a 7.2 um gcell column in the router's model.
The lanes' 64 data outputs and ``out_valid`` stand 10.08 um apart and take 65
of the 96 columns under each lane, and every other net that crosses the SRAM
row needs one of the other 31. A clock branch, a scan enable branch or a
register bank net in a data column pushes that bit into its neighbour's
column, and one such collision counts as up to 17 edges along the SRAM.

What the trials changed
-----------------------

=====================================================  ==========  ==========  ==========
Settings                                               First       After       Slow setup
                                                       route       repair      (routed)
=====================================================  ==========  ==========  ==========
none (990d014)                                         15          8           +0.46 ns
landing data registers held under their lane pins,     4           20          +0.12 ns
time registers in a 50 um band, configuration chains
ending at four depths (before 990d014: 38 and 17)
scan trees split at the SRAM rows and kept from        35          18          +0.36 ns
repair, lane scan ports taken round set A, chains
ending and running at four depths each, the register
bank's logic placed before the corner turn's,
landing data registers and their repair buffers
under their pins
=====================================================  ==========  ==========  ==========

The second series removed the clock-channel edges in every trial, cut the nets
that cross set A from 586 to 494 and the other nets over the lanes' data
columns from 88 to 63, and routed without violations. It still left one
TopMetal1 collision over set A, 17 edges long, and the counts moved between
3 and 36 edges from trial to trial with small changes. The release build keeps
the settings of 990d014, and the overflow is listed under
``grade-200-global-route`` in ``signoff/pending``.

What would remove the cause: keep every net other than the lanes' data off
TopMetal1 over set A, by taking the register bank's crossings to the corner
turn and the clock branches through the west strip or the 20 um column
channels on Metal2 and Metal4. The clock branches are part of the clock
structure, which the grade keeps as released.

Not run: a whole sign-off of any trial. The 180 MHz top was rebuilt in each
series with the trial settings present but off, and its ``final.def`` kept
SHA-256 3dca68a0.

.. image:: img/014_set_a_lane0.png
   :width: 600

Set A under lane 0 on the grade's first build: TopMetal1 (blue) crosses the
corner-turn SRAM ``u_bank_a0`` in the lane's data columns, with the cells and
Metal4 of the clock channel above and the bank channel below.
