fdb_home r6: scan pins in chain columns
=======================================

This run repeated r5 with each chain's ``scan_in`` and ``scan_out`` pins placed together in a
35.6 um column of the south edge (commit 2d832ac). The shared build folder was then built again
from commit 5c781f3, whose constraints differ only in comments, and gave the same figures at
every stage. Home's views were written from that clock-tree database, and the floorplan and scan
check passes on it.

.. image:: fdb_home-r6-place.png

Cause and fix
-------------

In r5 the pins of chain 5 stood 480 um apart, and the chain's end was the worst end when the
clock tree stage began its setup repair. The stitching orders chains by their ``scan_in`` pins
and runs each one back to the south edge, so only the pin placement had to change.

The SLVT share did not follow this change in a way that one run can show. Here the clock tree
stage's setup repair started from 81 failing ends and resized 34,786 cells, 29,165 of them to
another threshold voltage, more than in r5, yet the share ended at 8.4% where r5 ended at
27.3%. Each run's repair resizes cells across the whole design, so the share after the clock
tree can land on either side of the specification's 25%.

Results
-------

=======================  ========  =========  =========  ==========  =========  =====  ===
Stage                    Cells     Area, um2  Setup WNS  Setup TNS   Hold WNS   SLVT   DRC
=======================  ========  =========  =========  ==========  =========  =====  ===
Placement                98,220    67,558     +16.8 ps   0           -64.2 ps   7.3%
Clock tree               106,152   68,364     -9.4 ps    -1.0 ns     -4.0 ps    8.4%
Global route             115,504   68,997     -14.8 ps   -1.2 ns     -0.3 ps    12.5%
Detailed route           118,868   69,192     -12.3 ps   -0.2 ns     +5.5 ps    12.1%
=======================  ========  =========  =========  ==========  =========  =====  ===

The placed hold figure counts the chain inputs' 60 ps before the tree and hold repair. Global
routing left 257 gcell edges over their adjusted capacity, all with free tracks. The route
closed with no violation, with no unconstrained end, open supply pin or net without wires.

Against the runs before the fixes, at the clock tree stage:

==========================  ==============  ==============  ==============
Figure                      top's r4 home   r4              r6
==========================  ==============  ==============  ==============
Setup WNS                   -88.9 ps        -17.9 ps        -9.4 ps
Setup TNS                   -5.7 ns         -1.1 ns         -1.0 ns
Worst ready output          -69.8 ps        met             +14.8 ps
Worst host output           -48.7 ps        +11.2 ps        -11.0 ps
Cells                       107,195         105,163         106,152
==========================  ==============  ==============  ==============

At the clock tree ``host_cmd_tready`` (-11.0 ps) and ``host_ntf_tdata`` (-9.9 ps) still missed,
and global routing and its repair brought them to -0.6 ps and a pass. After routing, the misses
are the request capture flops at the shards' pins (-12.3 ps in shard 1) and ``host_cmd_tready``
(-0.6 ps), on extracted wires:

::

    g_shard[1].u_shard.in_request[41]$_DFF_P_/D   1237.3  1249.5  -12.3
    host_cmd_tready (output)                        512.0   512.5   -0.6
    inv_data[103] (output)                          607.2   606.7   +0.4

The request capture flops lie within 14 ps of the mean clock arrival at both corners. Their
margin goes to the 5% derate on the clock paths that they and the reference register do not
share, to the corners' different scaling of those paths, and to hold delay: ``req_data[119]``
passes an HB4, an HB1 and a BUFx2 (174 ps at the slow corner). The route stage's hold repair
added the BUFx2, and the path still keeps 21.4 ps of hold at the fast corner against a margin of
6 ps, so that repair overshot by about one cell. The closest chain input keeps 26.5 ps of hold
against the flow's 60 ps.

All 26 chains hold 921 or 922 flops on ``clk`` and 425 on ``ring_clk``. The synchronizer
pattern of the flow's settings matches the first stage of all five ``fdb_sync_bit`` instances
and of the seven reset synchronizers, and no chain ends on one of them. The five ready reset
synchronizers stand within 7 um of the north edge and between 1 and 56 um from their ready
pins, where one synchronizer had served all five over up to 470 um.

A clock tree built with a skew target of 20 ps and clusters of 40 um on the same placement
gave 567 ps of insertion and -20.3 ps at the clock tree stage, and was not kept.

Not checked
-----------

Sign-off, the early sign-off check, finishing and flat timing with the top were not run, and
the top has not read the new views. The placed picture that the flow draws shows the macros
without the standard cells.
