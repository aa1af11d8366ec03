fdb_home r3: routability-driven placement on r2's netlist
=========================================================

This run repeated r2 on the same RTL (commit 247f7d0, home unchanged at c363358) with two flow
changes. Global placement was routability-driven, a change to the placement stage that the flow
library had not yet committed, and the chain-end guard matched the synchronizers' first stages
by their escaped names (commit c363358). Synthesis gave the same 91,869 cells.

Results
-------

=================================  ==========  ==========  ==========  ==========  ==========
Figure                             r2 place    r3 place    r2 groute   r3 groute   r3 cells
=================================  ==========  ==========  ==========  ==========  ==========
Setup WNS, ps                      +18.0       +46.6       -38.7       -0.1
Setup TNS, ps                      0           0           -141.8      -0.1
Hold WNS, ps                       -3.1        -3.2        +1.0        +5.9
Overflowing edges                                          551         419
Cells                              105,029     105,296     126,363     125,346
=================================  ==========  ==========  ==========  ==========  ==========

After the tree and hold repair the count was 116,890 with 9,711 HB delay cells and 9.4% SLVT,
and after global routing 125,346 with 15,591 delay cells and 13.3% SLVT. The tree builder gave
366 to 400 ps with 34 ps of skew. The slowest SRAM clock arrival at the slow corner with the late
derate was 507 ps, again at the west end of shard 0, whose buffer is fed over 108 um.

The host stream port paths that failed in r2 met after global routing. The one miss left is an
SRAM data input (``g_shard[2].u_shard.g_bank[1].u_share_sram.u_macro/wd_in[48]``, -0.07 ps).
The tightest global routing spot moved to shard 3's control channel at (825, 44 um), with
5.1% of the die above 100%.

None of the twelve chains ends on a synchronizer's first stage. The ring_clk chain ends on
``u_ring_node.out_frame[26]``, and the eleven clk chains hold 2,297 or 2,298 flops each.

Not checked
-----------

Detailed routing, extraction, the fast corner's hold after routing and sign-off were not run.
