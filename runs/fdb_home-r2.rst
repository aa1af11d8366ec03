fdb_home r2: SLVT clock buffers at commit 247f7d0
=================================================

This run took the home RTL of commit 247f7d0 through the same floorplan as r1 to global routing,
with the tree built from SLVT BUFx12, BUFx16f and BUFx24 in place of LVT BUFx12 alone. The RTL
now keeps the H2 to H6 reservation counts in registers, which removed r1's admission paths.

.. image:: fdb_home-r2-place.png

Results
-------

========================================  ========  ==========  ==========  =========  ==========
Step                                      Cells     Area, um2   Setup WNS   Setup TNS  Hold WNS
========================================  ========  ==========  ==========  =========  ==========
Synthesis (with the 40 SRAMs)             91,869    64,376
Placement, scan flops and repair          105,029   68,738      +18.0 ps    0          -3.1 ps
Clock tree and hold repair                115,573   69,812      +0.1 ps     0          +6.1 ps
Global route and repair                   126,363   70,717      -38.7 ps    -141.8 ps  +1.0 ps
========================================  ========  ==========  ==========  =========  ==========

Setup is at the slow corner with derates, ideal clocks at placement and propagated ones after.
Synthesis kept 25,650 registers, and the eleven clk chains hold about 2,300 flops each. After
the tree the count holds 8,375 HB delay cells and 16.0% SLVT cells, and after global routing
16,290 delay cells and 18.9% SLVT. Utilization is 62% at placement and 63% after the tree.

At placement every path met. The closest are the H4 correction into ``p5_image`` (from
``p4_words``, +18.0 ps) and the H5 way select from ``p5_image`` to ``p6_data_word`` (+25.5 ps).

After global routing only port paths of the host streams fail, and one SRAM data input by
0.3 ps. ``host_ntf_tready`` feeds the notification FIFO's count (``u_notify_queue.u_fifo.count``
and ``read_pointer``) through five gates in the same cycle, and ``host_cmd_tdata`` reaches
``u_host.data_q`` and ``u_host.host_cmd_tready`` through logic as well. Their 65% input budget
leaves 333 ps, the capture registers are clocked 49 ps before the mean arrival that the budget
counts from, and hold repair put about 105 ps of hold cells on the same paths against their zero
minimum delay.

::

    Startpoint: host_ntf_tready (input port clocked by clk)
    Endpoint: u_notify_queue.u_fifo.count[2]$_SDFF_PP0_
      459.8  459.8   clock network delay (propagated)
      618.8 1078.6 ^ input external delay
       53.7 1223.9 v hold37930/Y (HB2xp67_ASAP7_75t_R)
       31.3 1341.8 ^ hold58958/Y (HB1xp67_ASAP7_75t_R)
      411.1 1363.1   clock network delay (propagated)
                             -38.7   slack (VIOLATED)

Clock tree
----------

====================================  ==================  ==================
Figure                                LVT BUFx12 (r1)     SLVT, three sizes
====================================  ==================  ==================
Tree builder's latency, ps            476 - 511           376 - 407
Skew, ps                              35                  30
Latest arrival, slow corner, ps       631                 505
====================================  ==================  ==================

The r1 column is from commit ef42740, so the two netlists differ. The latest arrival at the
slow corner, with the late derate, is that of the SRAM at the west end of shard 0 (falling
edge), whose own buffer is fed over 106 um. The registers are still about 40 ps over the 350 ps
planned, and the SRAMs up to about 80 ps later than their registers.

Global routing ended with 551 overflowing edges (M2 250, M6 172, M4 128), against 924 in r1.
The tightest spot is in shard 0's control channel at (128, 57 um).

Capture flops
-------------

Without a fence, the capture flops (``p4_words``) of 10 of the 16 word columns stand in their
own pair channel. Those of the outer columns (word 0 of shards 0 and 1, words 2 and 3 of shard 3,
word 3 of shards 0 and 2) were pulled 40 to 70 um inward, toward the SEC-DED decode, so their
256 read wires cross a macro on M6. A trial that fenced every column's capture flops into its
own channel, on this run's floorplan, placed all of them there but lost 271 ps of setup at
placement:

::

    Startpoint: g_shard[2].u_shard.p3_op[8]$_DFF_P_
    Endpoint: g_shard[2].u_shard.p4_words[397]$_DFF_P_
     147.9  418.6 v rebuffer27778/Y (BUFx3_ASAP7_75t_R)
     224.7  643.3 ^ rebuffer10974/Y (INVx1_ASAP7_75t_L)
     164.0 1062.3 ^ _125712_/Y (AO32x1_ASAP7_75t_L)
                           -271.4   slack (VIOLATED)

The bank bit ``p3_op.bucket[8]`` selects the bank mux of all four word columns of a shard and
of its sharer word, over 576 pins spread across 230 um, from one register. The fence is left
out until the RTL keeps a copy of that bit beside each word column.

Not checked
-----------

Detailed routing, extraction, the fast corner's hold after routing and sign-off were not run.
The chains were counted but not simulated.
