fdb_home r1: first floorplan, placement, clock tree and global route
====================================================================

This run took the home RTL of commit ef42740 through synthesis, the floorplan, the power grid,
placement with scan stitching, the clock tree with hold repair and global routing with repair.
It set home's outline, measured the placed size and the clock insertion, and changed how the
SRAMs are clocked.

.. image:: fdb_home-r1-place.png

The picture shows the placed partition, drawn at 8,000 pixels so that the cells show on a
936 um row, then reduced. Each shard has its four mirrored pairs of data SRAMs and, in its
middle, the stacked sharer SRAMs with the control channel to their east. The cells gather in the
north band and in the middle of each shard.

Floorplan
---------

Home is 936 um wide, the 950 um die less the two 7 um end margins. At 62% utilization with the
synthesized cells grown by a quarter, the height came out at 124.2 um, where the plan allows
100 um. A shard is 233.5 um wide: four pairs of 47.4 um, the 16.7 um sharer stack, an 18.3 um
control channel and four blocked gaps of 2.16 um between pin-free macro edges. The capture
flops of each word column (``p4_words``) were placed in that column's pair channel without a
fence.

Size
----

========================================  ========  ==========  ===========
Step                                      Cells     Area, um2   Utilization
========================================  ========  ==========  ===========
Synthesis (with the 40 SRAMs)             91,218    64,439
Placement, scan flops and repair          106,233   68,910      62%
Clock tree and hold repair                118,558   70,055      63%
Global route and repair                   127,233
========================================  ========  ==========  ===========

Synthesis kept 25,798 registers, of which 25,792 became scan flops. After the tree the count
holds 11,257 HB delay cells and 10,236 SLVT cells (8.6%). Repair after global routing added
5,700 more delay cells, which brought SLVT to 13.6%. The count is about 1.5 times the 62,000
planned for home, and from the clock tree on it is above the 110,000 cells at which sign-off
still fits this machine on ASAP7. The eleven clk chains hold 2,310 flops each (the plan allows
about 1,000) and the ring_clk chain 376.

The largest register groups are the shards' own pipeline registers (10,120), the write buffers'
data and sharer entries (4,512 and 3,456) and the per-bank request queues (2,848).

Timing
------

Setup at placement (slow corner, derates on, ideal clocks): WNS -34.3 ps, TNS -330.6 ps, inside
the target of -48 ps. The worst paths are these.

=========================================================  ======================================  ========
Start                                                      End                                     Slack
=========================================================  ======================================  ========
``g_shard[0].u_shard.p4_words[56]``                        ``g_shard[0].u_shard.p5_image[175]``    -34.3 ps
``g_shard[1].u_shard.g_queue[1].u_queue.read_pointer[1]``  ``g_shard[1].u_shard.data_spare[1]``    -32.6 ps
``g_shard[2].u_shard.g_queue[0].u_queue.read_pointer[0]``  ``g_shard[2].u_shard.source_inv_room``  -30.4 ps
``g_shard[2].u_shard.p4_words[157]``                       ``g_shard[2].u_shard.p5_image[284]``    -23.6 ps
=========================================================  ======================================  ========

The first kind is the H4 stage: the SEC-DED syndrome of a captured word (eight levels of XOR and
a full adder), its decode and the correction into ``p5_image``, 844 ps of logic in one cycle. The
second kind is the H1 admission: the request queue's read pointer selects the head entry, whose
fields decide the reserved buffer room (``data_spare``) and the invalidation room
(``source_inv_room``) in the same cycle. Both come from the RTL's structure, not from the
placement.

::

    Startpoint: g_shard[0].u_shard.p4_words[56]$_DFF_P_
    Endpoint: g_shard[0].u_shard.p5_image[175]$_DFF_P_
       71.1   71.1 ^ g_shard[0].u_shard.p4_words[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       70.4  288.8 ^ _102180_/SN (FAx1_ASAP7_75t_R)
       48.4  566.0 v _138652_/Y (XOR2x1_ASAP7_75t_R)
       74.4  899.3 v _156469_/Y (OA211x2_ASAP7_75t_R)
                             -34.3   slack (VIOLATED)

After the clock tree and hold repair, setup met (WNS +0.1 ps) and hold missed by 20.7 ps at two
endpoints, both from ``host_cmd_tlast`` to ``u_host.receiving`` and ``u_host.host_cmd_tready``,
where the hold buffers cost more setup than the repair could win back. After global routing and
repair: setup WNS -9.8 ps and TNS -16.4 ps at three host stream endpoints
(``host_cmd_*`` to ``u_host.host_cmd_tready`` and ``u_host.data_q[62]``, ``host_ntf_tready`` to
``u_notify_queue.u_fifo.count[2]``), and hold WNS +1.7 ps. These ports keep 35% of the period for
the logic behind them, and the ready input feeds the notification FIFO's count in the same cycle.

Clock tree
----------

The tree builder reported a clk latency of 476 to 511 ps with 35 ps of skew, for 25,800 sinks in
13 levels of LVT BUFx12. The gated branches set it: the tree reaches the earliest clock gate
about 215 ps after the pin and the last register about 295 ps later, and the trunk crosses the
468 um from the middle of the row to either end in BUFx12 stages of 50 to 80 ps each. That is
about 150 ps over the 350 ps planned for home, and with the top's 250 ps trunk the block would
reach about 760 ps against the specification's 640 ps. On the same placement, SLVT buffers of
three sizes (BUFx12, BUFx16f and BUFx24) gave 397 to 427 ps, and LVT buffers of those sizes 439
to 480 ps. The SLVT set is now used (r2).

The first attempt on this run's netlist hung each SRAM clock pin on the leaf net of the nearest
ungated register, as the flow does by default. Most registers next to the macro pins are behind
clock gates, so that register lay up to 100 um away, and the stretched leaf nets clocked the
macros late. Hold repair on SRAM inputs then started at -409 ps on the earlier netlist of commit
77e9f6d and was stopped. Each SRAM now gets a buffer of its own at its clock pin, fed from the
net ahead of the nearest register leaf buffer.

========================================  ================  ==================
Figure (slow corner, derated)             Nearest leaf net  Own buffer
========================================  ================  ==================
SRAM clock arrival, ps                    544 - 799         529 - 590
Farthest feeding register or buffer, um   100               108
========================================  ================  ==================

Global route
------------

Global routing ended with 924 overflowing edges, on M2 (430), M6 (263) and M4 (227), and 5.9%
of the die above 100% of what detailed routing can fill. The tightest spot is at the top of
shard 2's control channel (594, 79 um). Over the SRAMs only M5 and M6 are free, so every
horizontal wire that crosses a macro column must take M6 or go round through the north band.

Not checked
-----------

Detailed routing, extraction, the fast corner's hold after routing and sign-off were not run.
The chains were counted but not simulated. The RTL moved on after ef42740, so these counts are
those of that commit only.
