fdb_top r3: port budgets for flops at the partition pins
========================================================

This run took both partitions again from their RTL at commit 56de339 through the clock tree,
with new port budgets, wrote their views from those clock-tree databases, and took the top from
synthesis through global routing on them. It ran in a build folder of its own, so that the
partitions' own databases were left alone. Every figure that crosses a partition rests on the
views and on the typical-only SRAM models inside them, and is an estimate.

.. image:: fdb_top-r3-place.png

Cause
-----

The partitions' budgets dated from before their ports were registered. Home closed its host
inputs against 65% outside, so its placement left three delay cells on each host input
(HB3, HB3 and HB1, 200 ps at the slow corner) to cover 57 ps of hold at the fast one. Its view
then asked for the data 234 ps before the edge, and the top's 470 um of host wire had 105 ps.
The caches closed their fill and invalidate ports against 30% outside and used the other 70%:
in r2's placed top, ``u_cache0/inv_ready`` left the cache 325 ps after the edge and
``inv_data`` had to arrive 385 ps before it.

::

    r2 host_cmd_tdata[36] (in)                              507.5
    host_hub_host_cmd_tdata_36145/Y (BUFx6f)         57.7   788.0
    u_home/host_cmd_tdata[36] (fdb_home)             21.0   809.1
    library setup time                              108.8   688.3   (ideal clock -342.6)
    slack (VIOLATED)                                       -120.8

Fix
---

Each partition budget is now derived from the top's timing and what the pin flop needs, and
the derivation stands above each budget in the constraints.

=====================================================  =========  ======  ========================================================
Ports                                                  Before     Now     What the partition keeps
=====================================================  =========  ======  ========================================================
cache req_valid, req_data                              60%        80%     Clock to output of the pin flop
home fill, inv out                                     60%        70%     The same, from flops up to 100 ps late in home's tree
cache fill, inv in; home req in                        30%        70%     Setup, the 40 ps derate to the reference and hold cells
cache inv_ready                                        30%        80%     A flop and the reset AND
home req_ready                                         30%        70%     One ready reset synchronizer reaches four shards
cache req_ready; home fill_ready, inv_ready            60%        65%     A clock gate's enable, 150 ps ahead of the reference
home host streams                                      65%        80%     The pin flops; the top's wire gets about 285 ps
ring ports, both                                       45%        70%     ring_rst_n to ring_in_ready, up to 860 ps across home
=====================================================  =========  ======  ========================================================

Home's host inputs take 100 ps of the top's repeaters (130 ps at the fast corner, measured)
as their minimum delay, so home adds no delay cells there. The caches' pipe inputs may change
20 ps before the cache's mean, the balance that the top's trunk allows, so each cache repairs
the pipe input hold that r2 left at the top (-12.1 ps on 300 ends). The flow branch of both
partitions' constraints bounds the free test pins by the 10 ns shift period, as the top's
already did. Without it, ``test_mode`` reached home's ready outputs through 19 inverters and
missed the new budgets by 358 ps, on a path that functional sign-off holds by case analysis.

The 20% that a pin flop was expected to need was not enough in three places. The timer takes
the 5% derate on the whole clock path of both the reference register and the flop, about 40 ps
apart, for setup and again for hold, and hold repair pays the fast corner's share with delay
cells that cost 2.5 times as much at the slow corner. A ready input reaches a clock gate's
enable, and the gate's clock pin sits up to 150 ps ahead of the reference. Home's
``req_ready`` and ``host_cmd_tready`` go through one ready reset synchronizer, which is 260 ps
from shard 3's pins.

Overflow
--------

r2's global route overflowed 1,530 tracks on its first pass and 2,529 after repair, 1,096 of
the latter between x 400 and 450 um. The host hub and repeater regions stood
the full height of the band, and the placer keeps every other cell out of a region, so the
network logic piled up against the hub region's west side at x 400 to 425 um (2,498 cells in
25 um) while x 425 to 500 um held only taps. The regions now take the band's 15 south rows and
the band's cells flow over them.

=====================================  ===========  ==========
Global route of the top, tracks        First pass   After repair
=====================================  ===========  ==========
r2 (r2's views)                        1,530        2,529
Regions in the south rows, r2's views  1,144        762
r3                                     198          193
=====================================  ===========  ==========

What remains lies in the network clusters between x 300 and 650 um, on M2 (114) and M4 (65),
where hold repair puts about 8,300 delay cells, 7,300 of them HB1, most on scan inputs as in r1.
It moves a lot with small changes: on r3's views, BUFx12f repeaters gave 786 tracks, those
repeaters with a placement density of 0.45 gave 605, and four sites of padding beside each scan
flop gave 574. None of these is kept.

Results
-------

The top's own logic only. Area counts the top's cells with taps.

=====================  =========================================  =========================================
Step                   r2: cells, area, WNS, TNS, hold            r3: cells, area, WNS, TNS, hold
=====================  =========================================  =========================================
Synthesis              19,351, 3,685, -195.7, -75,145             19,380, 3,710, -198.4, -140,635
Placement              26,122, 5,052, -120.8, -7,782, +19.4       25,488, 5,013, -45.8, -45.8, +14.2
Clock tree             29,363, 5,446, -205.3, -35,383, -76.4      28,116, 5,287, -140.1, -7,711, -50.7
Global route           36,135, 5,895, -182.6, -20,999, -31.2      33,778, 5,677, -82.4, -2,526, +0.8
=====================  =========================================  =========================================

The placed top misses by 45.8 ps on one end, inside the milestone's -48 ps:

::

    host_ntf_tready (in)                              31.8   507.8
    host_repeater_3_host_ntf_tready532/Y (BUFx6f)    76.8   584.6
    host_hub_host_ntf_tready529/Y (BUFx6f)           75.6   805.3
    u_home/host_ntf_tready (fdb_home)                 9.4   814.7
    library setup time                              187.8   768.9   (ideal clock -340.9)
    slack (VIOLATED)                                        -45.8

``host_ntf_tready`` reaches the enable of the clock gate of home's notification port, so home
needs about 30% for it. With the specification's 50% and the top's four repeaters, about
300 ps, it cannot close. A register on the ready, at home's pin or beside the top's host pins,
would close it. The host data inputs now pass with 87.7 ps (``host_cmd_tdata[36]``), and every
network end has at least 32 ps at placement.

At global routing the misses are home's host outputs (-84.0 ps on 61 ends of
``host_ntf_tdata``, -73.8 ps ``host_cmd_tready``) and ``host_ntf_tready`` (-67.5 ps). Home
drives ``host_ntf_tdata`` 559 ps after its clock pin with a slew of 167 ps, and the top's four
stages take 290 ps. The network ends all pass but one (-0.6 ps). Hold is +0.8 ps after the
top's repair, which leaves the pipe nets alone, so r2's pipe input misses are now covered in
the caches.

Networks
--------

r2's late network ends were not strip wire. ``u_cache0/inv_ready`` to the invalidate
destination's count, read pointer and output register (-144.7 ps) was the cache's 325 ps
clock to output, now a flop. ``arbiter.first`` to ``out_data`` of the invalidate destination
(-131.6 ps, 50 ends) and ``count`` to ``out_data`` of the request destination (-55.1 ps,
66 ends) lie inside one destination: the round-robin grant, the head selection of four queues
and the 4:1 data mux, 1,030 ps of logic at global routing with select nets of 15 to 23 loads.
Only ``delivered`` and ``head_valid`` of a request source to the clock gate enable of a
destination queue entry (-42.1 and -26.5 ps, three ends) cross the strip. In r3 all of these
pass at placement and at global routing.

The partitions
--------------

=========  ====================================  =========================================================
Level      Clock tree: cells, WNS, TNS, hold     Late ends
=========  ====================================  =========================================================
fdb_cache  83,363, +3.7, 0, +6.3                 none
fdb_home   105,818, -70.9, -2,948, +0.8          host_ntf_tready (-70.9), req_ready (-67.0),
                                                 host_cmd_tready (-51.2), share SRAM inputs (-45.6)
=========  ====================================  =========================================================

The cache ran at commit 56de339, whose request register still takes ``req_ready`` on every
data bit's enable. Its clock gate, in work now, needs the 65% budget. Home's share SRAM input
paths are its own and do not cross a port. The views come from 225 x 192.24 um caches and a
936 x 121.77 um home, so the die is 950 x 380.16 um, against r2's 420.66 um.

Not run or not checked
----------------------

Extraction, sign-off and flat timing across the partitions were not run. ``make
check-floorplan`` reads only the shared build folder, so it did not see this run.

Detailed routing of the top stopped at once, because the router found no access point for
``u_home/clk`` and ``u_home/rst_n``. Home's floorplan places them at x 468.000 and 469.008 um,
a quarter of the pitch off the M5 tracks (0.012 um plus multiples of 0.048 um), where the
cache's floorplan snaps its own. r4 routes the top.

``signoff run --early`` on the cache's placed layout with these constraints passed lock,
placement, exceptions and constrained, and failed sdc only because no ``[[timing.port]]``
entry of the cache's limits covers its ports:

::

    fail input_delay/func: fill_data[0], fill_data[10], fill_data[11] and 78 more: no
    [[timing.port]] gives input_ns (the SDC has [0, 0.6664] ns as written at SS)
    fail driver/func: clk, fill_data[0], fill_data[10] and 340 more: driven by
    BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: inv_ready, pipe_req_ready, pipe_rsp_hit[0] and 122 more: no
    [[timing.port]] gives load_ff (the SDC has 5)

Home's run failed in the same way and on the same four kinds of item, in both modes. The same
check on the top's placed layout passed all five of its groups (sdc 21 of 21). Both
partitions' sign-off configurations have since been given port entries with these budgets.
