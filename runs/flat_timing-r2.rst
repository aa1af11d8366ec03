flat_timing r2: flat timing and clock tree on the rebuilt home and top
======================================================================

This run repeats flat_timing-r1 after home and the top were rebuilt. ``make -k flat-timing
clock-tree`` ran with the scripts of commit fd49c64 on the cache's ``finish.v`` and
``finish.spef`` of 20:23, home's of 23:37 and the top's of 23:41 on 2026-12-20. The flat design
holds 478,819 cells and 733,836 fill, tap and decap cells. The six sessions took 32 to 40 s each,
3 min 41 s in all.

Slack
-----

=======  =====  =========  =========  ==========  ========  ========  =========  ======
Corner   Mode   Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends  Result
=======  =====  =========  =========  ==========  ========  ========  =========  ======
slow     func   -1.6 ps    -2.0 ps    4           28.6 ps   0         0          FAIL
slow     shift  4344.9 ps  0          0           28.6 ps   0         0          pass
fast     func   149.6 ps   0          0           -10.3 ps  -69.1 ps  8          FAIL
fast     shift  4673.6 ps  0          0           -10.3 ps  -69.1 ps  8          FAIL
=======  =====  =========  =========  ==========  ========  ========  =========  ======

No register clock pin is unclocked and no end is unconstrained in either mode.

The setup misses are the write data of shard 3's bank 1 sharer SRAM in home. Home's own timing
reports the same end at the same slack (-1.62 ps), which shows that the SPEF read under
``u_home`` annotates home as its own run does::

    -1.6  u_home/g_shard[3].u_shard.p4_op[1]$_DFF_P_/QN -> u_home/g_shard[3].u_shard.g_bank[1].u_share_sram.u_macro/wd_in[45]
    -0.2  u_home/g_shard[3].u_shard.p4_op[1]$_DFF_P_/QN -> u_home/g_shard[3].u_shard.g_bank[1].u_share_sram.u_macro/wd_in[14]
    -0.0  u_home/g_shard[3].u_shard.p4_op[1]$_DFF_P_/QN -> u_home/g_shard[3].u_shard.g_bank[1].u_share_sram.u_macro/wd_in[38]

The hold misses are again the eight ``ring_in_data`` bits into home's ring capture flops. Neither
level shows them alone: the top on the partitions' views reports 4.0 ps of hold and home 8.8 ps.
The input delay counts from the ``ring_clk`` reference register at its early arrival (308.2 ps),
while the capture flop is clocked at its late arrival (351.5 ps), and the port reaches it through
only a buffer and one delay cell::

                      308.2  308.2   clock network delay (propagated)
                        0.0  308.2 v input external delay
     1    7.2   14.8    5.7  313.9 v ring_in_data[5] (in)
     1    0.7    5.0   10.4  324.4 v u_home/input389/Y (BUFx3_ASAP7_75t_SL)
     1    0.6   11.8   30.3  354.7 v u_home/hold34690/Y (HB3xp67_ASAP7_75t_R)
                      351.5  351.5   clock network delay (propagated)
                       10.0  361.5   clock uncertainty
                        3.5  365.0   library hold time
                             -10.3   slack (VIOLATED)

Clock insertion and skew
------------------------

Every scope now passes at both corners. Figures are in ps, measured as in flat_timing-r1.

========  ========  ======  =====  =====  =====  =======  ======
Clock     Scope     Sinks   Min    Max    Skew   Limit    Result
========  ========  ======  =====  =====  =====  =======  ======
clk       block     101019  469.3  549.7  80.5   640/120  pass
clk       u_cache0  17249   500.6  549.7  49.1   640/60   pass
clk       u_home    23089   495.9  549.1  53.2   640/60   pass
clk       fdb_top   8934    469.3  504.9  35.6   640      pass
ring_clk  block     1400    505.4  553.3  48.0   640/120  pass
ring_clk  u_home    427     505.4  516.7  11.3   640/60   pass
========  ========  ======  =====  =====  =====  =======  ======

That is the slow corner. The other caches have the same skew as ``u_cache0`` (49.1 ps for
``clk``, 5.9 ps for ``ring_clk``). At the fast corner the insertion is 305.1 to 379.4 ps, the
block's skew 74.3 ps and home's 49.1 ps.

Against flat_timing-r1
----------------------

============================  ==========  ==========
Figure                        r1          r2
============================  ==========  ==========
Setup WNS, slow func          -2.3 ps     -1.6 ps
Hold WNS, fast                -15.6 ps    -10.3 ps
Largest insertion, slow       571.9 ps    549.7 ps
Skew across the block, slow   104.2 ps    80.5 ps
Skew in home, slow            71.4 ps     53.2 ps
============================  ==========  ==========

Home's latest sink is no longer an SRAM clock pin, which had set both its skew and the largest
insertion in r1. The setup miss inside home and the hold miss at the ring inputs stay open. The
checks left out in flat_timing-r1 are still unchecked here.
