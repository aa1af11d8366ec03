Layout of the side-queue mend (fdb_cache-r23 to r24, fdb_home-r24 to r27, fdb_top-r23 to r24)
=============================================================================================

The cache now sends every packet's move or refresh and admits a beat only while its side queue of
20 has room for two requests from every beat in flight. The queue grew the cache's synthesized
cells to 10,763 um², which at 62% would make the cache 174.42 um tall, 43,605 um², over its
locked 43,000 um². Home's locked goal rose to 119,000 um², so home is sized at 62% again,
1,036 x 112.86 um. The cache keeps the 619 rows that its goal allows, 171.45 um, and the top,
1,050 x 350.46 um, stays within its 368,000 um² by 17 um².

Every layout figure below is the flow's own, at the slow corner on its extracted wires, except
the skews. A skew is the spread of the late clock arrival over a level's register and SRAM clock
pins, on the flow's parasitics, at the slow corner (SS) and the fast one (FF). Figures marked
"flat" come from ``make clock-tree`` or ``make flat-timing`` on the three levels together.

First layout
------------

================  =============================  =========  =======  ======================
Run               Change                          Setup      Hold     Skew SS / FF
================  =============================  =========  =======  ======================
fdb_cache-r23     side queue, 619 rows            +4.9 ps    +5.0 ps  61.1 / 44.5 ps (flat)
fdb_home-r24      sized at 62%                    +0.2 ps    +1.2 ps  58.5 / 57.1 ps (flat)
fdb_top-r23       on those two                    -17.8 ps   +11.3 ps block 96.8 ps (flat)
================  =============================  =========  =======  ======================

Three figures missed. The cache's skew read 61.1 ps in flat timing, from a beat of the result
queue (353.8 ps on the cache's own clock) to lane 0's capture flops beside its macros
(414.9 ps). The top's flow missed the notification outputs by 17.8 ps at
``host_ntf_tdata[42]``, 23 ends in all. Flat timing missed the host command inputs by 10.9 ps at
``host_cmd_tdata[19]`` into home's capture flop, which sat on one of home's earliest leaves:
home's flop was clocked at 469.4 ps early-derated, where the top's reference register took
537.3 ps late-derated, and the chain of five repeaters took 355 ps.

Cache clock tree
----------------

=============  ==================================================  =======  ===============
Trial          Tree                                                Setup    Skew SS / FF
=============  ==================================================  =======  ===============
fdb_cache-r23  LVT BUFx12, clusters of 32 within 60 um             +4.9 ps  61.1 / 44.5 ps
clock-c1       LVT BUFx12, clusters of 32 within 40 um             +0.1 ps  50.0 / 39.6 ps
clock-c2       SLVT BUFx12 and BUFx16f, clusters of 24 within 40   +13.9    40.2 / 39.7 ps
=============  ==================================================  =======  ===============

Clock-c2 became fdb_cache-r24 (79,287 cells, 10.1% SLVT). Its tree is about 287 ps by its views,
79 ps shorter than home's, and on the trial top its pins' branches still came within 9 ps of
home's, so the top's trunk added no delay.

Home's host flops and clock tree
--------------------------------

The host output flops are scan flops, clocked one tree stage early. Their LVT cell took 70 ps
from clock to QN, and the SLVT twin 53 ps, so on fdb_home-r24 the path to
``host_ntf_tdata[42]`` came 17 ps sooner. In fdb_home-r25 hold repair then put a BUFx3 on each
output and gave the gain back, since home's hold limit at those outputs counted none of the top's
chain. Home's outputs now take a minimum output delay of 100 ps, of the at least 135 ps that the
top's chain takes at the fast corner (fdb_top-r23, ``host_ntf_tdata[43]``), and sign-off's port
entry for these pins allows it. In fdb_home-r26 the ready flop of ``host_cmd_tready`` missed
home's own budget by 5.1 ps, so it joined the early branch too (67 flops).

The 66 host command capture flops got a buffer of their own. Behind their leaf it made them
home's latest sinks (clock-h1, 458.4 ps against a median of 411.8 ps), so the buffer is fed
from the net above that leaf.

================  ====================================================  =======  ==================
Trial             Home's tree (all with the host changes above)          Setup    Skew SS / FF
================  ====================================================  =======  ==================
fdb_home-r26      clusters of 40 within 60 um                           -5.1 ps  70.0 / 70.2 ps
clock-h1          clusters of 40 within 40 um                           +0.2 ps  75.0 / 63.4 ps
clock-h2          clusters of 30 within 45 um                           +2.3 ps  64.2 / 64.9 ps
clock-v1          h2, capture buffer from the net above, SRAM buffer    +8.9 ps  64.4 / 67.0 ps
                  halfway to its leaf when over 45 um
clock-v2          v1 with clusters of 40 within 60 um                   +0.9 ps  76.6 / 77.6 ps
clock-v3          v1 with the capture buffer behind the leaf            +0.3 ps  64.4 / 65.8 ps
clock-v4          v1 with far SRAMs fed a stage higher                  +0.2 ps  76.3 / 68.5 ps
clock-v5          v4 with clusters of 40 within 60 um                   -3.1 ps  72.8 / 58.2 ps
clock-v6          v1 with BUFx24 for far SRAMs                          +0.6 ps  73.0 / 78.8 ps
clock-v7          v1 with BUFx16f for far SRAMs                         -0.0 ps  95.1 / 93.2 ps
clock-v8          v1 with the SRAMs left on the tree builder's sinks    +0.4 ps  73.2 / 65.1 ps
clock-h0          SRAMs fed from leaves of clock gates (on r24)         -4.1 ps  259.9 / 186.9 ps
================  ====================================================  =======  ==================

In fdb_home-r26 one leaf net under a clock gate in shard 3 took 78.9 ps behind its BUFx12 for
16.3 fF, and its registers set the skew. With the smaller clusters of clock-h2 and clock-v1 the
registers spread over about 42 ps, and the SRAM at the west end of the row,
``g_shard[0].u_shard.g_bank[1].g_word[0]``, 91 um from the nearest ungated leaf buffer, set the
skew at 449.6 ps, through a 58.8 ps buffer and 24.6 ps of wire after the feed net's 366.2 ps.
The halfway buffer of clock-v1 took 3 ps off it. Feeding the far SRAMs from the net above their
leaf (clock-v4) slowed shard 3's register subtrees, larger or smaller SRAM buffers made the far
SRAMs later, and SRAMs left on the tree builder's sinks came out no better. Clock-v1 has the
most setup and the least skew, and its settings are fdb_home-r27, which the clean build of
signoff-r11 reproduced cell for cell (110,750 cells, setup +8.9 ps). Its skew stays open, worse
than the 60.4 ps of release 1.0.

Rev B's cache
-------------

Rev B's cache ECO on fdb_cache-r24 started at -20.3 ps against rev B's constraints, took 732
hold buffers off the request inputs and the late ``pipe_rsp_ready`` paths, and ended at -6.5 ps
at ``u_queue.rsp_valid[1]``. That path runs from ``pipe_rsp_ready`` through three hold buffers
(162 ps at the slow corner) and an inverter to the flop. The buffers are put back by the ECO's
hold repair, since the inverter's branch is the short one at the fast corner, and the ECO may
resize only the cells that it edits. The ECO now gives the logic cells and flops of the
``pipe_rsp_ready`` paths within 10 ps of the budget their SLVT twins first. Seven cells were
swapped, and the ECO ended at +1.6 ps of setup and +7.8 ps of hold, with 1,272 cells (1.60%)
changed.

Top on the new partitions
-------------------------

A trial top on fdb_cache-r24 and clock-v1's home met the flow's timing by 7.8 ps, and flat timing
of rev A passed on it (setup +8.9 ps, hold +8.3 ps, home's skew 64.6 ps). That trial read the
cache's views from its clock-tree database rather than its finished one: the views take the
newest of the two by file date, and the finished database had been copied in from the trial
folder with its old date. Its figures therefore do not stand for the top as built from the
committed files.

The top of the clean build in signoff-r11 (fdb_top-r24, 27,306 cells) missed the flow's timing
after the finishing stage by 6.1 ps at ``host_ntf_tdata[49]``, four notification outputs in all,
with hold at +12.7 ps. Its flat timing, clock tree and sign-off figures are those of run
signoff-r11.

============================  =============  =============================
Figure                        First layout   Final
============================  =============  =============================
Cache skew (flat, SS)         61.1 ps        signoff-r11
Home skew (home alone, SS)    58.5 ps        64.4 ps (clock-v1)
Top's flow setup              -17.8 ps       -6.1 ps (fdb_top-r24)
Rev A flat setup / hold       -10.9 / +1.2   signoff-r11
============================  =============  =============================

Not run here: any sign-off of the trials. The skews of the trials are on the flow's parasitics
and home alone.
