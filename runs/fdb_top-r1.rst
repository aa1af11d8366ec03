fdb_top r1: first full-size top through global routing
======================================================

This run took the top level at full size through synthesis, floorplan, power grid,
placement, clock tree and global routing, with the four caches and home as hardened blocks.
Their LEF and Liberty views were written by ``make cache-views`` and ``make home-views`` from
the partitions' clock-tree databases as they stood during the run, so every figure that
crosses a partition rests on those views and on the typical-only SRAM models inside them, and
is an estimate.

.. image:: fdb_top-r1-place.png

Floorplan
---------

The die is 950.000 x 420.660 um. The caches are 225.000 x 230.310 um and home is
936.000 x 124.200 um, so the height follows from a 9.18 um south margin, home, a 45.09 um
strip, the cache row and an 11.88 um north margin. The outline is 2.26 to 1, not near 3 to 1,
because the caches came out 230 um tall against the 143 um of the plan.

=====================================  ============================================
Item                                   Value
=====================================  ============================================
Caches (x, R0)                         6.912, 243.840, 480.768, 717.696 um at y 178.470
Home (R0)                              6.912, 9.180 um
Channels between caches                11.928 um
Cell band in the strip                 141.48 to 170.37 um, 107 rows
Pipe pins                              1,040, each straight above its cache's pin
Host pins                              134 on the west edge within the strip
=====================================  ============================================

Results
-------

The top's own logic only. Setup and hold are at the slow and fast corners with derates,
ideal clocks at placement and propagated ones after the tree.

=====================  ========  ==========  ==========  ===========  ========  =========
Step                   Cells     Area, um2   Setup WNS   Setup TNS    Hold WNS  Overflow
=====================  ========  ==========  ==========  ===========  ========  =========
Synthesis              19,165    3,682       -118.8 ps   -50.3 ns
Placement              26,015    5,046       -120.7 ps   -7.9 ns      +19.4 ps
Clock tree             29,149    5,415       -177.9 ps   -25.7 ns     -64.5 ps
Global route           33,993    5,701       -175.8 ps   -15.8 ns     -31.4 ps  727
=====================  ========  ==========  ==========  ===========  ========  =========

Synthesis kept 8,939 registers, and 8,935 became scan flops. The three clk chains hold
2,977 or 2,978 flops and the ring_clk chain 3. After global routing 7,265 cells are HB delay
cells. Of the 7,272 hold cells, 6,930 delay scan inputs (SI) between neighbouring flops of a
chain. 8.0% of the cells are SLVT.

Global routing overflowed 727 tracks on 669 edges (M2 380, M4 263, M6 78). All but 20 of the
edges lie in the cell band between x 300 and 700 um, where the network logic gathers. The
strip's bus rows above and below the band overflowed on 20 edges, one track each.

Cause and fix
-------------

The first placement missed by 604 ps on ``test_mode``, which the flow leaves free and times at
the clk period through the partitions' ready outputs. Placement put up to 14 buffers on it. The
flow branch of the top's functional constraints now bounds the test pins by the 10 ns shift
period, as shift mode does, and keeps their hold.

The host nets then missed by 644 ps. Repair strung buffers back and forth along the 470 um
from the west pins to home's host pins. Each host net now has a buffer above home's pin and
three SLVT repeaters in regions along the strip, held from repair. The same layout leaves the
rev B move 402 repeaters to take out and 402 to add, inside the 930 that the top may change.

rst_n to cache 3 missed its 952 ps bound by 175 ps, because repair routed it down to the
band and back up to the caches' north edges. Five held buffers in the north margin carry it
now. A hold buffer that repair put on ``pipe3_req_valid[1]`` was legalized in the band, 240 um
from its pins, and left that path 182 ps late. The pipe nets are now held from repair, as the
plan leaves the pipe paths to the caches.

Spreading the band's cells (density 0.35 instead of 0.60) raised the overflow from 833 to
2,563 tracks and the hold cells from 6,008 to 10,146, so it was taken back. Fencing each
network's sources and destinations under their own cache and shard column pushed the top's
register tree to 773 ps, and was taken back as well.

Clock tree
----------

The top's own registers get the tree builder's tree. A trunk from the clk pin reaches the
partitions: two stages along the north margin to a buffer between caches 0 and 1 and one
between caches 2 and 3, and a separate driver down the channel between caches 1 and 2 to a
buffer that clocks home and the root of the top's tree. The partitions' trees come from their
slow views: cache 337 to 399 ps (mean 371), home 347 to 425 ps (mean 386). The balancing
rounds added delay before the top's tree until each branch's mean arrival lay within 20 ps
of the latest.

::

    flow: round 0: caches 599 598 598 596, home 590, own registers 456 (latest 481), in ps
    flow: round 2: caches 599 598 598 596, home 590, own registers 589 (latest 614), in ps

These arrivals carry the 5% late derate. The latest cache register then lies at about 627 ps
and the latest home register at about 629 ps, under the 640 ps limit, and the branch means lie
within 10 ps of each other. The latest of the top's own registers is at 614.7 ps on the rising
edge. The flow's own figure of 671.5 ps is the falling edge's, which no register of the top
uses. ring_clk reaches 710 ps, which needs no balance, since it is asynchronous.

Worst paths at global routing
-----------------------------

===================================================  =========  ==============================
Endpoint                                             Slack      Cause
===================================================  =========  ==============================
``u_home/host_cmd_tdata[*]`` (64)                    -175.8 ps  Budget: 470 um of wire in 105 ps
``host_ntf_tdata[*]`` (65)                           -108.9 ps  Same, from home to the pin
``u_cache3/inv_data[61]``                            -98.4 ps   Destination register far from cache 3
``u_home/inv_ready[2]``                              -69.0 ps   Strip wire to the shard's source
89 ``u_invalidate_network`` ends                     -83.5 ps   Strip legs of the network
28 ``u_request_network`` ends                        -48.0 ps   Strip legs of the network
``u_home/ring_in_data[*]`` hold (8)                  -31.4 ps   Home's ring input hold at the top
pipe inputs hold (42)                                -8.4 ps    Cache pipe registers after the mean
===================================================  =========  ==============================

::

    host_cmd_tdata[15] (in)                               1075.5
    host_repeater_3_host_cmd_tdata_1564/Y (BUFx6f)   54.0 1129.5
    host_repeater_2_host_cmd_tdata_1563/Y (BUFx6f)   78.1 1207.6
    host_repeater_1_host_cmd_tdata_1562/Y (BUFx6f)   74.6 1282.2
    host_hub_host_cmd_tdata_1561/Y (BUFx6f)          66.9 1349.1
    u_home/host_cmd_tdata[15] (fdb_home)              6.9 1356.0
    data required time                                    1180.2
    slack (VIOLATED)                                      -175.8

The host paths cannot close as budgeted. Home closes its host inputs at 65% outside, so the top
is left 15% of the period less the port cell, 105 ps here, for 470 um of buffered wire, which
takes 280 ps at global routing. The plan's estimate of 140 ps does not hold. Either home
closes its host ports against a larger outside share, or the top registers the host streams
near the edge pins, which changes the RTL.

Floorplan and scan check
------------------------

``make check-floorplan`` on the placed databases of all three levels ended with
``66 passed, 0 failed``. With ``CHECK_SIGNAL_LAYERS_fdb_cache=M2-M7``, as a wrong setting, it
ended ``65 passed, 1 failed`` and exited non-zero on
``FAIL: signal layers M2-M7 end on M7, planned M6``. The chains run 2,072 flops in a cache,
2,298 in home and 2,978 at the top, against the plan's aim of about 1,000, because fdb_pkg
fixes 12, 12 and 4 chains per level.

Not run or not checked
----------------------

Detailed routing, extraction, the fast corner after extraction and sign-off were not run, nor
the rev B edits in the flow (they were tried on this run's global-route database). The IR drop
of the top's grid was not analysed. Flat timing across the partitions was not run, so the
insertion and skew above rest on the views.
