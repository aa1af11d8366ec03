Rebuild of all three levels with kept port buffers (cache r12, home r9, top r6)
==============================================================================

These runs rebuilt every level in the shared build folder after commit 2ec046b, which keeps the
port buffers that placement inserts out of timing repair. Sign-off's electrical check had failed
on the cache's ``ring_in_valid`` (run fdb_cache-r11) because the setup repair removed that port's
buffer. The cache and home were run from placement with the RTL, constraints and flow of commit
4370a09; the top was then run from synthesis on their new views. Every figure below is the flow's
own, at the slow corner with derates, on extracted wires after routing.

.. image:: fdb_top-r6-place.png

==================  ========  ==========  =========  =========  ==========  ======
Level and stage     Cells     Setup WNS   Setup TNS  Hold WNS   Overflow    DRC
==================  ========  ==========  =========  =========  ==========  ======
cache r12 place     70,939    +41.5 ps    0          -14.7 ps
cache r12 cts       79,316    +1.9 ps     0          +7.5 ps
cache r12 groute    83,077    -72.3 ps    -0.49 ns   +6.3 ps    1,641
cache r12 route     83,077    +7.7 ps     0          +7.9 ps               0
home r9 place       99,161    -11.7 ps    -0.03 ns   -64.6 ps
home r9 cts         107,210   -37.4 ps    -4.26 ns   +1.0 ps
home r9 groute      116,296   -51.7 ps    -10.1 ns   +2.3 ps    281
home r9 route       116,296   -42.8 ps    -7.29 ns   +1.4 ps               0
top r6 place        24,511    -32.0 ps    -0.03 ns   +19.3 ps
top r6 cts          26,821    -116.2 ps   -7.18 ns   -58.4 ps
top r6 groute       30,160    -47.2 ps    -0.82 ns   -8.3 ps    76
top r6 route        32,270    -36.8 ps    -0.75 ns   -5.8 ps               0
==================  ========  ==========  =========  =========  ==========  ======

Placed setup is within the milestone's -48 ps at every level. After routing the cache meets
setup and hold; home misses setup by 42.8 ps, worse than its r8 (-24.9 ps), because the kept port
buffers now sit on its input paths and are no longer resized; the top misses by 36.8 ps and its
hold by 5.8 ps. Global routing left overflow at the cache (1,641 tracks), home (281) and the top (76),
all on edges with free tracks, and detailed routing closed with no violation at every level.
The flow measured clk insertion of up to 436.7 ps in the cache and 535.2 ps in home, over their
300 ps and 350 ps targets. Home's SLVT share is 19.7%, the cache's 5.4% and the top's 6.2%.

On these databases ``make equiv-cache``, ``make equiv-home`` and ``make equiv-top`` each proved the
routed netlist equal to its RTL (26 s, 40 s and 12 s), and ``make check-floorplan`` passed 66 of 66
items, with clk chains of 907 or 908 flops in the cache, 921 or 922 in home and 992 or 993 in the
top.

::

    flow: route: cells 83077, ... setup_wns 7.7, setup_tns 0.0, hold_wns 7.9        (fdb_cache)
    flow: route: cells 116296, ... setup_wns -42.8, setup_tns -7288.1, hold_wns 1.4 (fdb_home)
    flow: route: cells 32270, ... setup_wns -36.8, setup_tns -753.3, hold_wns -5.8  (fdb_top)
    equivalence: pass: fdb_cache route equal to its RTL in 26 s
    equivalence: pass: fdb_home route equal to its RTL in 40 s
    equivalence: pass: fdb_top route equal to its RTL in 12 s

Not run on these databases: sign-off's slack and electrical checks (the cache's last ones are
from r11), the finishing stage at home and the top, GDS, flat timing and rev B.
