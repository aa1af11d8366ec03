fdb_top r2: clock trunk balanced on routed wires
================================================

This run repeated r1's floorplan with the cache views written again from a newer cache
clock-tree database (same 225.000 x 230.310 um outline, clock tree 340 to 394 ps instead of
343 to 399 ps) and a changed clock stage. As in r1, the figures that cross a partition rest
on its views and are estimates.

Cause and fix
-------------

With the new cache views, r1's clock stage left 152 registers of ``u_request_network``'s
destination 2 queues up to 115 ps behind the rest of the top's tree. They sit behind three
clock gates that the tree builder balanced as leaves, so each gate's own delay and small tree
came on top. The tree repair of the router undid its one round and changed nothing. Each clock
gate whose registers arrive more than 20 ps after the median is now fed from the net of the
ungated tree that leads them by that much, chosen near the gate.

The trunk was balanced on placement estimates, which take every clock wire on M5. After global
routing the partitions' clock pins arrived 50 ps earlier than estimated, while the top's own
tree did not move, so the top's registers ended 40 to 60 ps after the partitions' and up to
673 ps from the pin. The balancing rounds now run on a global route of the whole design, redone
incrementally after each round's delay cells.

============================================  ======================  ========================
Slow corner, with derates, at global route    Balanced on estimates   Balanced on global route
============================================  ======================  ========================
Cache clock pins                              205 to 207 ps           205 to 207 ps
Home clock pin                                175 ps                  175 ps
Top's registers, earliest                     570 ps                  523 ps
Top's registers, median                       615 ps                  564 ps
Top's registers, latest                       673 ps                  611 ps
Cache registers (pin plus view)               545 to 601 ps           545 to 601 ps
Home registers (pin plus view)                523 to 600 ps           523 to 600 ps
============================================  ======================  ========================

Both columns have the gates moved. Before that, the balancing rounds on placement estimates
already put the latest of the top's registers at 731 ps.

With r2 every register lies between 523 ps (home's earliest, 175 ps plus its 347 ps tree) and
611 ps, so the whole block is within the 640 ps limit and within 88 ps, under the 120 ps skew
limit. r1's clock figures came from the balancing rounds on placement estimates and were not
checked after global routing.

Results
-------

The top's own logic only.

=====================  ========  ==========  ==========  ===========  ========  =========
Step                   Cells     Area, um2   Setup WNS   Setup TNS    Hold WNS  Overflow
=====================  ========  ==========  ==========  ===========  ========  =========
Synthesis              19,351    3,685       -195.7 ps   -75.1 ns
Placement              26,122    5,052       -120.8 ps   -7.8 ns      +19.4 ps
Clock tree             29,363    5,446       -205.3 ps   -35.4 ns     -76.4 ps
Global route           36,135    5,895       -182.6 ps   -21.0 ns     -31.2 ps  1,530
=====================  ========  ==========  ==========  ===========  ========  =========

After global routing 9,004 cells are HB delay cells and 10.8% of the cells are SLVT. The
overflow of 1,530 tracks on 1,344 edges is twice r1's 727 with the same scripts, so it moves
with the placement that each set of views gives. Most of it lies in the cell band between x 300
and 600 um on M2 (952) and M4 (449). Placement densities of 0.35 and 0.45 in place of 0.60 did
not lower it (2,563 and 1,546 tracks) and cost hold cells and slack, so 0.60 stays.

The late ends are the same kinds as in r1:

=========================================  =========  =====
Ends                                       Worst      Count
=========================================  =========  =====
``u_home/host_cmd_*`` setup                -175.9 ps  66
``u_invalidate_network`` setup             -144.7 ps  135
``host_ntf_*`` setup                       -112.4 ps  66
``u_cache0/inv_data[*]`` setup             -63.8 ps   12
``u_request_network`` setup                -55.1 ps   83
``u_home/ring_in_data[*]`` hold            -31.2 ps   8
pipe inputs into the caches, hold          -12.1 ps   300
=========================================  =========  =====

The pipe input hold ends are the new cache view's: its pipe registers sit about 12 ps later
than the block's mean clock arrival, from which the pipe budgets count, and the top adds nothing
to these nets.

``make check-floorplan`` on this run's placed top and the partitions' placed databases of the
same time ended with ``66 passed, 0 failed``.

Not run or not checked
----------------------

Detailed routing, extraction and sign-off were not run. The fast corner's clock arrivals and
flat timing across the partitions were not checked.
