scan-order r1: scan chains ordered along the clock tree
=======================================================

Hold repair put 10,274 cells into the routed cache, 16,781 into home and 4,949 into the top's own
logic, 12 to 16% of each level's cells. Of these, 9,107, 11,503 and 4,234 delayed nothing but a
scan input. This run found the cause at the clock tree stage and built every level again with the
chains ordered along the tree.

What was run
------------

The baseline is commit 3778f9b, built by make with 4 threads from synthesis to detailed routing
for the cache and home, and for the top on the partitions' views of the r15 snapshot. The
changed flow then ran from the same placed databases through the clock tree, global routing,
detailed routing and the finishing stage. To read hold before any repair, an analysis session
repeated the clock tree stage up to its first timing and reported hold on every scan input at the
fast corner, once with the old order and once with the new one. That session is not part of the
repository. Hold cells are the cells of a database whose names begin with ``hold``. Placement
leaves one hold buffer on a scan input of the cache and of home, which the baseline keeps and the
new order removes, and it is not counted.

Cause
-----

The worst link between two flops in the cache, at the clock tree stage before repair::

    Startpoint: u_queue.g_beat[7].beat_mac[2][18]$_DFF_P_
    Endpoint: u_queue.g_beat[25].beat_mac[2][18]$_DFF_P_
    Path Type: min   Corner: fast
      37.5   60.3 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
      11.9  117.8 ^ u_queue.g_beat[7].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       0.9  189.2 ^ u_queue.g_beat[7].beat_mac[2][18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      37.6  226.8 v u_queue.g_beat[7].beat_mac[2][18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       0.0  226.8 v u_queue.g_beat[25].beat_mac[2][18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      42.3   67.8 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
      18.0  120.2 ^ u_queue.g_beat[25].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       3.8  238.8 ^ u_queue.g_beat[25].beat_mac[2][18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      10.0  248.8   clock uncertainty
      -7.5  241.3   clock reconvergence pessimism
       7.7  249.0   library hold time
            -22.1   slack (VIOLATED)

Placement stitches each chain by location, and location puts the same bit of two queue beats side
by side. Each beat has its own clock gate and a small tree below it, so the two flops share their
clock path only up to ``clkbuf_1_0__f_clk``, 60 ps from the pin. Below it the launch clock takes
128.9 ps and the capture clock 171.0 ps. Of the 49.6 ps by which the capture clock trails, 27 ps
is nominal skew between the two gates' trees and 15 ps comes from the 5% early and late derates on
the uncommon part. Clock reconvergence pessimism removal gives back only 7.5 ps, the derate on the
common part. The 37.6 ps from clock to output cannot cover that, the 10 ps uncertainty and the
hold time.

The cause is confirmed with one correction: the derates make up about a third of the gap, and the
larger part is the skew between the trees of different clock gates, which the tree builder
balances only coarsely. At the fast corner the clocks of the 639 worst links reach their flops
at 124 to 242 ps. The 422 ps insertion is the slow corner's.

Every failing link joins flops on different leaf nets. Before repair, at the fast corner:

=========  ============  =============  ==============  =======  ====================
Level      Flop links    Across leaves  Under 6 ps      Failing  Same-leaf under 6 ps
=========  ============  =============  ==============  =======  ====================
fdb_cache  17,455        10,570         4,855           2,486    0
fdb_home   23,436        16,476         2,844           1,457    0
fdb_top    8,925         7,149          935             132      0
=========  ============  =============  ==============  =======  ====================

Links on one leaf keep a median hold slack of 27.5 ps in the cache and 27.3 ps in home. Home's
worst link (-33.8 ps) shares only ``clkbuf_2_0_0_clk`` at 96.5 ps, with 146.6 ps and 203.7 ps of
uncommon path and 17.4 ps of derate on it.

Fix
---

A new step of the clock tree stage, after the tree is built and the SRAM clocks are hung, orders
the chains again before any timing repair. It walks each clock domain's tree depth first from its
clock port, through buffers and clock gates. On each net it takes the flops by location, each
time the one nearest the flop taken last, and then the branches, the nearest first. The domain's flops in that
order are cut into its chains, of lengths that differ by one at most. The chains go to the
domain's ports in the x order of their flops, each runs in the direction that puts its ends
nearer its ports, and a chain that would end on a synchronizer's first stage brings its last
other flop to the end. Each chain keeps its ``scan_in`` and ``scan_out`` bits and its output
buffer, which moves beside the new last flop. The buffers and inverters left on the old links are
removed, and the design is repaired for slew, since the new ends lie farther from the ports::

    flow: scan chain 0 on clk: 907 flops on 30 leaves, 29 links across leaves, ends 206 and 176 um from its ports
    flow: scan order: 17475 flops, 767 links across leaves (before 10570), 55 across clock gates, 37 buffers and inverters of old links removed
    flow: scan order: 309 slew and 0 capacitance violations before repair
    flow: scan order: 0 slew and 0 capacitance violations after repair

Links across leaves fell to 767 in the cache, 1,084 in home and 416 at the top. In the same
analysis session, scan inputs under the 6 ps margin at the fast corner fell from 4,867 to 15 in
the cache, from 2,869 to 31 in home and from 935 to 0 at the top.

With the new order the cache's detailed route twice fell short. An incremental route left one
short on M5 between two functional nets, which a further route of those two nets did not clear,
so extraction failed and the stage timed on global routes (-8.7 ps). The route stage now routes
again every signal net of the cells within 3 um of each marker left, which cleared it. After that
reroute the cache missed setup by 3.2 ps on the input ``inv_data[33]`` through two hold cells,
so the stage's hold buffer rework now runs a second round on a miss, which gave +0.5 ps. Neither
step changed anything in home or at the top.

Results
-------

Hold cells (delay cells and buffers) inserted after placement, before and after the change:

=========  ===========================  ===========================  ======================
Level      After the clock tree stage   After detailed routing       Share of routed cells
=========  ===========================  ===========================  ======================
fdb_cache  7,508 to 839                 10,274 to 1,611              12.4% to 2.2%
fdb_home   6,603 to 2,865               16,781 to 7,234              14.5% to 6.8%
fdb_top    1,733 to 3                   4,949 to 960                 15.8% to 3.7%
=========  ===========================  ===========================  ======================

The routed cache holds 1,529 delay cells and 82 buffers (10,151 and 123 before), home 5,827 and
1,407 (15,285 and 1,496) and the top 873 and 87 (4,925 and 24). After routing, scan inputs alone
are delayed by 76 hold cells in the cache, 178 in home and 32 at the top.

Timing by the flow's own timer, setup at the slow corner and hold at both:

=========  ==============  ===================  ==============  ==============
Level      Stage           Cells                Setup WNS (ps)  Hold WNS (ps)
=========  ==============  ===================  ==============  ==============
fdb_cache  clock tree      79,396 to 72,817     +6.0 to +6.3    +7.5 to +9.6
fdb_cache  detailed route  82,884 to 74,273     +0.9 to +0.5    +2.0 to +11.7
fdb_home   clock tree      104,731 to 101,694   +1.4 to +0.4    +6.0 to +6.5
fdb_home   detailed route  115,780 to 106,716   +4.7 to +0.5    +2.8 to +7.5
fdb_top    clock tree      26,659 to 25,049     -62.1 to -61.9  -13.2 to -13.3
fdb_top    detailed route  31,359 to 26,007     -4.9 to +3.1    +7.8 to +9.9
=========  ==============  ===================  ==============  ==============

The router left no violation at any level, and no level has an unrouted net. Cell area after
routing went from 25,520 to 24,982 um2 in the cache and from 68,986 to 68,415 um2 in home.

``make scan-shift`` passed at all three levels on the new finishing stage's netlists, with the
chain lengths of before (907 and 908, 240 in the cache, 921 and 922, 425 in home, 3 to 993 at the
top). ``make equiv-cache``, ``equiv-home`` and ``equiv-top`` proved each level's routed netlist
equal to its RTL.

Not run and open
----------------

No sign-off check ran, neither did flat timing, the clock tree script nor the early sign-off.
The top ran on the views of the baseline partitions, not on views of the reordered ones. The
placement check was not run, since the placed databases did not change.

- Setup after routing is +0.5 ps in the cache and in home, under the 5 ps that the route stage
  aims at. Home had +4.7 ps before.
- Hold cells on functional paths rose after routing, from 1,168 to 1,535 in the cache, from
  5,279 to 7,056 in home and from 715 to 928 at the top, though about as many functional
  endpoints missed hold before repair (666 against 641 in home at the fast corner). The delay cells
  on the old scan links loaded the launching flops' outputs and may have slowed their functional
  paths too. That was not checked.
- Chain ends lie 153 um from their ports on average in the cache and in home, and up to 355 um
  in the cache, 535 um in home (its ring_clk chain) and 582 um at the top. The slew repair after
  the new order inserted 132, 73 and 41 buffers. At the top 6 slew violations remain after it,
  and the route stage's own slew repair on extracted wires follows as before. The same repair
  also treats the 47 slew violations that the cache had at that point with the old order.
- The link from a ``scan_in`` port to its chain's first flop still needs hold cells. Before
  repair 4 of the cache's 20 fail at the fast corner (10 with the old order), and all 26 of
  home's.
