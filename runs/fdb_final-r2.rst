Routed timing closed at every level (cache r14, home r14, top r12)
=================================================================

These runs took the three levels from the routed state of fdb_final-r1 (home -42.8 ps, top
-36.8 ps setup) to positive routed setup and hold at every level, by the flow's own timer at the
slow corner with derates on extracted wires. The top was run on views of the finished partitions
from run fdb_top-r7 on, in place of views of their clock-tree databases.

.. image:: fdb_top-r12-finish.png

Sequence
--------

==========  =====================================================  ==========  =========  =========
Run         Change                                                 Setup WNS   Setup TNS  Hold WNS
==========  =====================================================  ==========  =========  =========
home r9     start (fdb_final-r1)                                   -42.8 ps    -7.29 ns   +1.4 ps
top r7      views of the finished partitions                       -15.1 ps    -0.13 ns   -0.4 ps
home r10    hold buffers on failing setup paths taken back         -36.1 ps    -2.45 ns   +0.5 ps
top r8      double-width host wires, home r11 views                +11.5 ps    0          +6.2 ps
home r11    25% of the period behind host_ntf_tready               -14.6 ps    -0.06 ns   +2.5 ps
home r12    20 ps of the top's clock to output at req and ready    -1.6 ps     -2.0 ps    +8.8 ps
top r9      home r12 views                                         +19.9 ps    0          +4.0 ps
home r13    setup repair on extracted wires, ring hold margin      -0.2 ps     -0.2 ps    +9.4 ps
top r10     home r13 views                                         +4.5 ps     0          -1.8 ps
cache r13   pipe input hold repaired against 30 ps early           -0.4 ps     -0.4 ps    +2.0 ps
cache r14   5 ps setup aim, failing scan flops to SLVT             +1.0 ps     0          +2.0 ps
home r14    the same                                               +4.8 ps     0          +6.7 ps
top r11     cache r14 and home r14 views                           -32.7 ps    -0.06 ns   +4.6 ps
top r12     four BUFx12f repeaters on each host net                +27.8 ps    0          +2.7 ps
==========  =====================================================  ==========  =========  =========

Causes and fixes
----------------

Home's worst paths ran from its request and ready pins into port flops. Hold repair before
routing worked on estimated wires, and because those flops sit early in the tree at the slow
corner and late at the fast one, it stacked two to five buffers on each input. The route stage
now removes the hold buffers on failing setup paths and repairs hold again on extracted wires
(710 buffers in home r10). Home's request and ready pins also count 20 ps of the top's clock to
output as their minimum input delay, which the top's own hold check holds it to.

``host_ntf_tready`` selects between holding and loading 65 notification flops, which took 226 ps
after routing against the 190 ps that home had. Home now keeps 25% of the period behind it, and
the top's host wires get 238 ps. The top's host nets run on double-width wires, and since top
r12 through a hub buffer and four BUFx12f repeaters 92 um apart. Top r11 had shown the three
BUFx6f repeaters short by 32.7 ps once the top's registers were balanced to the partitions' new
trees.

Flat timing (run flat_timing-r2) read -10.3 ps of hold at home's ring inputs and the top's
routed r10 read -1.8 ps at the cache's pipe inputs, where each level alone passed. The flow now
repairs those inputs against data 20 ps and 30 ps early, and sign-off's constraints keep 0 and
20 ps. Scan flops are kept from repair, so a late port flop held the cache 0.4 ps short in r13;
the route stage now swaps the scan flops that start paths under 5 ps to their SLVT twins.

Final figures
-------------

::

    flow: finish: cells 82884, ... slvt_share 5.1%, setup_wns 1.0, setup_tns 0.0, hold_wns 2.0    (fdb_cache r14)
    flow: finish: cells 115780, ... slvt_share 13.8%, setup_wns 4.8, setup_tns 0.0, hold_wns 6.7  (fdb_home r14)
    flow: finish: cells 30073, ... slvt_share 7.4%, setup_wns 27.8, setup_tns 0.0, hold_wns 2.7   (fdb_top r12)

Detailed routing ended with no violation at every level. Global routing left overflow against
the adjusted capacity on every level (cache 1,895 tracks, home 154, the top 1,659), all on edges
with free tracks, so detailed routing started with overflow, which the plan does not intend. The
flow reported clk insertion of up to 497.6 ps at the top and ring_clk insertion of 631.2 ps.

Not run on these databases when this record was written: flat timing, the clock tree check and
the scan shift simulation (their last runs, flat_timing-r2 and scan_shift-r1, read home r12 and
top r9 or earlier). Sign-off runs follow in their own record.
