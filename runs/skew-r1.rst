Home's skew, the block's skew and home's scan output (fdb_home-r28, fdb_top-r25, revb-r9)
==========================================================================================

The layout of signoff-r11 left three misses: home's clock skew (64.6 ps at the slow corner,
67.0 ps at the fast one, against 60 ps), the block's skew (122.9 ps against 120 ps) and a
390 ps slew on the net from home's ``scan_out[25]`` to the top's port buffer (limit 320 ps).
These runs mend all three. The cache's layout is unchanged: fdb_cache-r24 was built again and
came out with the same 79,287 cells and the same figures.

Flow figures are the flow's own, at the slow corner on its extracted wires. Skews named
"clock-tree" come from ``make clock-tree`` on the three levels together; those named "probe"
from a probe on home's own extraction, which reads home's sinks with the flow's constraints and
read 73.0 ps on the layout of signoff-r11, where the clock-tree check read 64.6 ps.

Causes
------

- Home's latest sinks were the four SRAMs at the west end of its row, at 447 to 459 ps, while
  the registers ended at 434 ps. Each hung on a buffer of its own, fed from the net ahead of the
  nearest ungated leaf, 91 to 108 um away; that net's far end and the last 62 um of wire took
  about 85 ps past the leaf's driver.
- The top balances its branches on a global-route estimate. Against extraction that estimate
  read the top's own tree about 113 ps late and the trunk to the caches about 33 ps late, so the
  balanced own registers came at 416.4 to 450.3 ps, before every partition register.
- The chain of home's ring clock ends 396 um from its ``scan_out[25]`` pin, behind a BUFx5. No
  limit applied at the port, so the flow's repair never saw the slew there.

Runs
----

=============  ==========================================  ========  =======  =====================
Run            Change                                      Setup     Hold     Skew SS / FF
=============  ==========================================  ========  =======  =====================
home-s1        port limit on every reading of the          +0.2 ps   +7.4 ps  64.6 / 38.8 ps (probe)
               constraints; far SRAMs fed nearest the
               registers' median
fdb_home-r28   port limit on extracted wires alone; far    +6.6 ps   +7.2 ps  48.8 / 45.8 ps
               SRAMs fed nearest 20 ps after the median                       (clock-tree)
fdb_top-r25    one more delay buffer ahead of the top's    +10.6 ps  +12.3 ps block 81.2 / 80.4 ps
               own tree                                                       (clock-tree)
revb-r9        rev B's ECOs on these                        cache     cache    trees unchanged
                                                            +1.6 ps,  +7.8 ps,
                                                            top       top
                                                            +6.9 ps   +12.3 ps
=============  ==========================================  ========  =======  =====================

home-s1 also changed the cache, whose repairs from placement on differed with the port limit;
its flow slack fell from +13.9 ps to +1.5 ps with no port over the limit before or after. In
home the far SRAMs, fed on the net two above the leaf's where that came nearest the median on
placement estimates, came 37 to 46 ps before the registers' median of 452.8 ps once routed: the
estimates overstate these long feeds, by 15 to 20 ps on the net one above the leaf's and 35 to
45 ps on the net two above. fdb_home-r28 moves the mark to 20 ps after the median; its SRAMs
then lie among the registers (381.2 to 429.8 ps at the slow corner by the probe).

In fdb_home-r28 the route stage's repair on extracted wires found one slew violation, at
``scan_out[25]``, touched 3 nets, and left no output port over 280 ps.

In fdb_top-r25 the balancing rounds read caches 486 ps, home 479 ps and the own registers
466 ps; the extra buffer then follows. The clock-tree check puts the top's own registers at
439.2 to 467.6 ps at the slow corner, the caches' at 451.6 to 499.8 ps and home's at 471.6 to
520.4 ps.

Flat timing (make flat-timing, make flat-timing-revb)
-----------------------------------------------------

=========  ================  ===============  ==============  ==============
Revision   Slow func setup   Slow func hold   Fast func hold  Shift, both
=========  ================  ===============  ==============  ==============
A          +12.3 ps          +26.2 ps         +7.2 ps         pass
B          +9.9 ps           +26.0 ps         +7.2 ps         pass
=========  ================  ===============  ==============  ==============

``make check-revb-budgets`` passes: 0 of 4 interfaces short of their budget. Global routing
overflows by 65 tracks in the cache, 133 in home and 52 at the top, and detailed routing ends
with no violation at any level.

``make clock-compare`` passes: rev B's clock trees have no difference from rev A's at any level,
and its disturbance is 1.60% of the cache's cells, none of home's and 2.87% of the top's
(806 of 28,056), against 3%.

The top's finished layout is in fdb_top-r25-finish.png.
