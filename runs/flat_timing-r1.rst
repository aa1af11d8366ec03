flat_timing r1: flat timing and clock tree of the whole block
=============================================================

This is the first timing of the block as one design. You run it with ``make flat-timing`` and
``make clock-tree`` (scripts of commit 3d0c399). Both copy the final netlist and SPEF of every
level into ``build/flat/inputs`` and list their dates in ``sources.txt`` there. The copies used
here were the cache's ``finish.v`` and ``finish.spef`` of 20:23, home's of 23:16 and the top's of
23:13 on 2026-12-20.

Each session reads one corner, either slow (SS) or fast (FF), with the SRAMs' typical views at
both. It links ``fdb_top`` with the partitions' own netlists in place of their views, which gives
482,688 cells and 735,279 fill, tap and decap cells. The cache's SPEF is read four times
(``read_spef -path`` for ``u_cache0`` to ``u_cache3``), home's SPEF once for ``u_home``, and then
the top's own. The top's SDC of the mode is read on the built tree with propagated clocks. Every
session took 28 to 40 s on two threads and about 2.7 GB.

Slack
-----

=======  =====  =========  =========  ============  ========  ========  ===========  ======
Corner   Mode   Setup WNS  Setup TNS  Setup ends    Hold WNS  Hold TNS  Hold ends    Result
=======  =====  =========  =========  ============  ========  ========  ===========  ======
slow     func   -2.3 ps    -3.5 ps    3             22.0 ps   0         0            FAIL
slow     shift  4340.3 ps  0          0             22.0 ps   0         0            pass
fast     func   122.3 ps   0          0             -15.6 ps  -97.0 ps  8            FAIL
fast     shift  4646.3 ps  0          0             -15.6 ps  -97.0 ps  8            FAIL
=======  =====  =========  =========  ============  ========  ========  ===========  ======

No register clock pin is unclocked and no end is unconstrained in either mode. The top alone, on
the partitions' views, leaves 10 ends unconstrained (the partitions' ``rst_n`` and ``ring_rst_n``
pins), and flat timing bounds them through the top's ``set_max_delay`` from the reset ports.

The slow setup misses are home's shard 3 sharer SRAM write data, from ``p2_valid``::

    -2.3  u_home/g_shard[3].u_shard.p2_valid$_SDFF_PP0_/QN -> u_home/g_shard[3].u_shard.g_bank[0].u_share_sram.u_macro/wd_in[44]
    -1.0  u_home/g_shard[3].u_shard.p2_valid$_SDFF_PP0_/QN -> u_home/g_shard[3].u_shard.g_bank[0].u_share_sram.u_macro/wd_in[36]
    -0.2  u_home/g_shard[3].u_shard.p2_valid$_SDFF_PP0_/QN -> u_home/g_shard[3].u_shard.g_bank[0].u_share_sram.u_macro/wd_in[60]
     0.1  scan_in[99] -> u_home/g_shard[2].u_shard.g_column[3].word[5]$_DFF_P_/SI
     1.4  host_ntf_tready -> u_home/u_notify_queue.u_port.out_data[49]$_DFFE_PP_/D

The fast hold misses are the eight ring input bits into home's capture flops, whose minimum input
delay is 0 from the ``ring_clk`` reference register. The top alone reported -0.4 ps of hold on
the views, so the views hide most of this miss::

    -15.6  ring_in_data[4] -> u_home/u_ring_in_port.capture_data[4]$_DFF_P_/D
    -14.9  ring_in_data[2] -> u_home/u_ring_in_port.capture_data[2]$_DFF_P_/D
     -8.7  ring_in_data[7] -> u_home/u_ring_in_port.capture_data[7]$_DFF_P_/D
      7.9  u_cache3/u_queue.g_beat[13].beat_mac[0][35]$_DFF_P_/QN -> u_cache3/u_queue.g_beat[16].beat_mac[0][35]$_DFF_P_/SI

Clock insertion and skew
------------------------

The sinks are every register clock pin and the 72 SRAM clock pins. Each figure is the late
arrival of the rising edge at the sink, less that at the clock port, with the SDC's 5% derate.
Skew is the latest minus the earliest of these arrivals in the scope. The limits are 640 ps of
insertion, 120 ps of skew across the block and 60 ps within a partition. The top's own registers
count in the block and against the insertion limit only.

Slow corner, in ps:

========  ========  ======  =====  =====  =====  =======  ======
Clock     Scope     Sinks   Min    Max    Skew   Limit    Result
========  ========  ======  =====  =====  =====  =======  ======
clk       block     101019  467.7  571.9  104.2  640/120  pass
clk       u_cache0  17249   504.5  553.6  49.1   640/60   pass
clk       u_cache3  17249   501.4  550.5  49.1   640/60   pass
clk       u_home    23089   500.5  571.9  71.4   640/60   FAIL
clk       fdb_top   8934    467.7  495.1  27.4   640      pass
ring_clk  block     1400    501.1  544.4  43.3   640/120  pass
ring_clk  u_home    427     501.1  510.5  9.4    640/60   pass
========  ========  ======  =====  =====  =====  =======  ======

Caches 1 and 2 lie between caches 0 and 3, with the same skew of 49.1 ps. The ``ring_clk`` skew is
5.9 ps in every cache and 9.4 ps in home. Home's skew of 71.4 ps runs from a flop of shard 0's invalidation queue (500.5 ps) to the
clock pin of shard 3's bank 0 sharer SRAM (571.9 ps). At the fast corner every scope passes, with
an insertion of 307.2 to 399.1 ps, 91.9 ps of skew across the block and 57.1 ps in home.

Cause and fix
-------------

The first sessions ran before home and the top had been through their finishing stage. They read
netlists written from home's and the top's routed databases and their route SPEFs, and gave a
setup WNS of -352.8 ps at the slow corner. The worst paths were the ring nodes' crossings from ``ring_clk`` to ``clk``, such as
``u_cache3/u_ring.config_snapshot[0]`` to ``u_cache3/u_ring.config_copy[0]``. The top's SDC holds no
exception for them, because it times the partitions as views. The script now reads each
partition's crossing pins and period from that partition's SDC of the same mode and applies its
``set_max_delay`` and hold false paths to every instance (458 pins in all).

==================  ================  ================
Routed inputs       Setup WNS, slow   Setup TNS, slow
==================  ================  ================
Without crossings   -352.8 ps         -126,724.6 ps
With crossings      -21.3 ps          -1,344.4 ps
==================  ================  ================

The first clock tree session read home's ``finish.v`` while home was being rebuilt, and it stopped
with ``713 driven nets have no parasitics and 113 have them in part, first
u_home/hold27845/Y``. The make targets now copy the six files before the first session.

Bad inputs
----------

Each of these was run once on a copy of the inputs, with one file changed.

==========================================  =======================================================================  ====
Input                                       Result                                                                   Exit
==========================================  =======================================================================  ====
No SPEF for home                            ``fdb_home has no spef at build/flat/bad/fdb_home.spef``                  2
Home's SPEF cut in the middle of a line     ``parasitics build/flat/bad/fdb_home.half.spef not read: STA-1670``       2
Home's SPEF cut after a whole net, at half  ``34445 driven nets have no parasitics and 0 have them in part``           2
One top cell on an unknown master           ``1 cells are in no Liberty file, first hold10166 (BUFx2_ASAP7_75t_Q)``   2
Clock tree at fast, insertion limit 380     Block and ``u_home`` rows FAIL, ``2 scopes over a limit``                 1
==========================================  =======================================================================  ====

Not checked
-----------

The stops on a slack or annotation report that cannot be read were not exercised. The top's SDC
has no SRAM derate, where home's own SDC takes 10% on its SRAMs, so home's SRAM paths read
somewhat better here than in home's own timing. Skew uses the late arrivals of the rising edge
only, without clock reconvergence pessimism removal. The cache's netlist came from an earlier
rebuild than home's and the top's.
