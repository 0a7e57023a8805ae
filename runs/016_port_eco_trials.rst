016: the register port ECO on both grades, first builds
=======================================================

The register port correction of release 1.3 (*Ugento-LSYNC specification*,
section Register port correction) was built as a functional ECO on each
grade's routed top in the working build, from commit 9535386 to 228ab08, and
checked by sign-off group by group before the release run. Each ECO build takes
about a minute. This record gives what the builds showed and what was changed
because of it.

The change itself
-----------------

The first patch (9535386) gave the request flop its own clear and left the
rest of the port as it was. Its ECO changed 7 gates at each grade. Reading the
patch against the reset table showed that ``pending``, ``reg_ack`` and the 32
``reg_rdata`` flops all decided on the asynchronously cleared ``dev_up`` and
request, so a clk_dev reset inside their setup and hold window could leave
``reg_ack`` set with ``pending`` still set, or ``reg_rdata`` half loaded. The
patch of 6f49193 lets only ``reg_ack`` decide on them, clears ``pending`` in
the next cycle and loads ``reg_rdata`` on stable terms. Its ECO is larger,
because each read data multiplexer gets a new select:

===================================  ==================  ==================
Changed logic step                   180 MHz             200 MHz
===================================  ==================  ==================
changed inputs                       35                  35
copied gates (first patch)           73 (7)              74 (8)
start cells removed (first patch)    153 (7)             91 (7)
buffers and inverters among them     110                 50
===================================  ==================  ==================

The global route beside the register port
-----------------------------------------

The ECO's target is that global-route overflow does not grow, and the
incremental global route of the 200 MHz ECO did not meet it. With the new
gates at the middle of their registers and every changed net unrouted, as the
SYSREF counter ECO does, it left 20 edges over their adjusted capacity before
detailed routing, nearly all on vertical edges of the west strip between x = 20
and 110 um and y = 990 and 1040 um::

  [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 46 tracks. ...
  [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.

The congestion report named the read data nets ``access_rdata[*]`` and the new
select net in nearly every edge. The same incremental route on the start
database, with one unrelated net unrouted, reports nothing, and on the
inserted database with no net rerouted it gives the same edges, so the
overflow comes from the changed nets against the wires that the release's
detailed route had laid there. That route used the tracks that the global
router keeps in reserve, which an incremental route cannot take back.

===========================================================  ==============  =========  =========
Trial                                                        Route stage     Repair     Router
                                                             edges, tracks   stage      violations
===========================================================  ==============  =========  =========
new gates at the middle of their registers (6f49193)         20, 23          0          0
each cone's last gate where the old one stood                33, 44          0          0
the whole cone of each bit there                             26, 37          0          0
the same, and 377 local nets of the region unrouted too,     120, 147        n/m        0
in a scratch copy of the scripts
the whole cone in place, changed nets keep their wires       0               0          0
(228ab08)
===========================================================  ==============  =========  =========

The last row was taken. The changed start nets keep their wires, and the
incremental route takes off only the parts that the new pins no longer need
(``DRT-9862 41 nets go on from parts of the wires``), so the read data nets
keep their old paths to where the new gates stand. At 180 MHz the same
settings leave no overflow either (before them: none in the route stage, 2
edges in the repair stage). They are the ECO's own settings
(``eco/register_port/settings.tcl``), and the SYSREF counter ECO of release
1.1, which keeps the defaults, rebuilt byte-equal (``a5bf5028``).

Sign-off by group
-----------------

On the databases of 228ab08, every group of sign-off but the function checks,
DRC, LVS and the record passed at both grades (``--only`` runs, 20 checks
each), with the figures of the starts kept:

=======================  ==================  ==================  ==================  ==================
Figure                   180 MHz start       180 MHz ECO         200 MHz start       200 MHz ECO
=======================  ==================  ==================  ==================  ==================
setup slack, slow        +0.413 ns           +0.413 ns           +0.326 ns           +0.326 ns
hold slack               +0.060 ns           +0.060 ns           +0.054 ns           +0.054 ns
cell area (um2)          331,306             331,240             334,566             334,620
=======================  ==================  ==================  ==================  ==================

Not run in these trials: the function checks with the reset sweep, DRC and
LVS, the own checks and the hand-off views. They run in the release run.

The reset sweep
---------------

The first reset sweep of the bench patch (``make eco-port-sweep``, 306 steps
a run) passed on the patched port at both clk_dev periods, but on the released
port (``make eco-port-sweep-bad``) it failed in only one or two steps a run,
and one run at 5.0 ns passed. The released port's fault needs a short
rst_dev_n pulse within a few ns after ``reg_ack`` rises, and the sweep's
random start in each clk_mgmt cycle landed there rarely. Three kinds of step
were added:

- short rst_dev_n pulses (the two narrowest width bands) in the cycle in which
  ``reg_ack`` rises and the next one, 24 a run;
- as many aimed steps, whose pulse starts 0.1 to 6 ns after ``reg_ack`` rises;
- rst_mgmt_n pulses in every width band with ``reg_req`` held high through
  them, in every cycle up to the one after ``reg_ack`` rises (85 a run), which
  the interface's rule for a request held through rst_mgmt_n (design review
  item P2) asks for. Each must be acknowledged once after the reset, with the
  write's value in the register or the register's value as the read data.

Known misses of the released port in each run of two seeds, as the steps were
added in the working build:

====================================================  ==============  ==============
Sweep                                                 5.555 ns        5.0 ns
====================================================  ==============  ==============
first sweep, 306 steps a run                          1 or 2          1, and 0
with the short pulses and held requests, 418 steps    4, 1            6, 4
with the aimed steps as well, about 440 steps         12, 9           23, 16
====================================================  ==============  ==============

The patched port passed every run at both periods (0 failed of 439 and 442
steps at 5.555 ns with the last sweep). The held-request steps found no fault
in either port.
