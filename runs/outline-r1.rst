Outline near 3:1 (fdb_cache-r16 to r20, fdb_home-r16 to r21, fdb_top-r14 to r17)
==================================================================================

The die of the signed runs of the first pass was 950 x 375.30 um, 2.53 to 1, and ``make
check-targets`` failed it (run targets-r1)::

    FAIL: die 950.00 x 375.30 um, ratio 2.53 to 1, 2.83 to 3.29 allowed

The caches were almost square (225 x 187.38 um), because their width was fixed by four caches in
the 950 um row and their height then followed from their cell area, which came out far above the
plan. The outline is now derived from the built areas with the widths chosen for the ratio: caches
of 250 um, a row of 1,036 um with three 11.888 um channels, home 1,036 um wide under them and a
die of 1,050 um. The derivation is in the plan's Floorplan section, and the outline review's rows
O1 to O10 are in the design review.

Reflow
------

Every level was reflowed on the new outline. Along the way the runs took in the scan order along
the clock tree (run scan-order-r1), the 60% scan budgets of the partitions and the minimum
delays that the top's port buffers give their scan inputs, the cache's 58% pipe budget, a buffer
beside every top port, the top's M7 supply pairs over each partition's centre, home's host
output flops on a branch of their own and the cache's thinned row and middle channels.

=============  ================  =================  =========  ========  ===========================
Run            Outline (um)      Cells (finished)   Setup      Hold      Change
=============  ================  =================  =========  ========  ===========================
fdb_cache-r15  225 x 187.38      82,884             +1.0 ps    +2.0 ps   first pass
fdb_cache-r16  250 x 168.75      86,686             +3.6 ps    +2.1 ps   new outline
fdb_cache-r19  250 x 168.75      74,816             +1.7 ps    +8.0 ps   scan order, scan budgets
fdb_cache-r20  250 x 168.75      75,183             +0.1 ps    +12.0 ps  thinned channels
fdb_home-r15   936 x 121.77      115,780            +4.7 ps    +2.8 ps   first pass
fdb_home-r16   1,036 x 110.43    118,725            -0.6 ps    +5.5 ps   new outline
fdb_home-r21   1,036 x 110.43    107,497            +0.5 ps    +3.2 ps   scan order, host branch
fdb_top-r13    950 x 375.30      31,359             -5.4 ps    +7.9 ps   first pass
fdb_top-r14    1,050 x 345.33    32,847 (route)     -37.2 ps   +4.3 ps   new outline, port buffers
fdb_top-r17    1,050 x 345.33    28,690             -20.3 ps   +10.2 ps  scan order, host chains
=============  ================  =================  =========  ========  ===========================

Figures are the flow's own timer at the slow corner on extracted wires after the finishing stage.
Home r17 to r20 were steps of the host branch and the scan input budgets (home r17 missed setup
by 20.0 ps and hold by 15.3 ps on chain inputs repaired against 60 ps early, home r20 by 18.6 ps
at ``host_ntf_tready``), and home r18 and r19 were stopped once their settings were superseded.
The top's remaining miss is the host streams, recorded in run host-streams-r1.

The outline comes out at 42,188 um² per cache, 114,405 um² for home and 362,597 um² for the top,
within the limits of 43,000, 116,500 and 368,000 um², and the die is 3.04 to 1.

Not run here
------------

The target check, the sign-off runs and the project's own checks on these databases are recorded
with the sign-off runs. Home's global route still overflows by 75 tracks on 72 gcell edges and
the top's by 638 on 536 edges, mostly in the middle of the band where the network logic meets the
host chains' first cells; detailed routing ends with no violation at every level.
