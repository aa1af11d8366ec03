Layers, spacing and rows of the host chains (trials t1 to t8 on fdb_top-r18)
============================================================================

Sign-off reads the host command inputs as the worst setup ends of the top (run signoff-r4), while
the flow's timer had them in hand. The worst of them, ``host_cmd_tdata[44]``, takes 342 ps along
its chain, where ``host_ntf_tready`` takes 267 ps over the same 520 um::

    1.0168 v host_repeater_5_host_cmd_tdata_44/Y (INVx13_ASAP7_75t_SL)   10.5 ps
    1.0765 ^ host_repeater_4_host_cmd_tdata_44/Y                          59.7 ps
    1.1424 v host_repeater_3_host_cmd_tdata_44/Y                          65.9 ps
    1.2299 ^ host_repeater_2_host_cmd_tdata_44/Y                          87.5 ps
    1.2910 v host_repeater_1_host_cmd_tdata_44/Y                          61.1 ps
    1.3461 ^ host_hub_host_cmd_tdata_44/Y                                 55.1 ps
    -0.0373 slack (VIOLATED)

Cause
-----

Every leg carries about the same capacitance (32 to 34 fF), so the difference is resistance. The
routed wires of fdb_top-r18 put 32.4% of the command chains' 38,008 um on M4 and 61.0% on M6, and
20.8% and 73.8% of the notification chains' 37,623 um. M4 has 1.7 times the resistance of M6 per
micron, and the slow legs of ``host_cmd_tdata[44]`` run 40 to 85 um of their 105 um on M4, where
those of ``host_ntf_tready`` run on M6 alone. In the sign-off extraction, coupling makes 75 to 80%
of a leg's capacitance (19 of 25 fF on two legs of each chain), and the legs reach 1.5 kOhm on M6
and 2.3 to 3.0 kOhm with M4. Over the partitions the top has only M7, so all 134 host nets and the
other horizontal buses share M4 and M6 in the 45 um strip.

Trials
------

Each trial ran the global route, detailed route and finishing stages of fdb_top-r18 again from its
clock-tree database, with the settings below added before global routing. The slacks are the
worst end of each group in the flow's timer, on each trial's finishing database and extracted
wires, with the budgets' reference found again on those wires as the finishing stage does:

==============================================  ===========  ==========  =========  ==========  =========
Trial                                           ntf outputs  cmd_tready  tready     cmd inputs  flow WNS
==============================================  ===========  ==========  =========  ==========  =========
fdb_top-r18 as built                            -15.1 ps     +20.2 ps    -2.9 ps    -17.4 ps    -17.4 ps
t1: host nets at twice the spacing on M4 to M7  -69.4 ps     -17.8 ps    +23.1 ps   -14.8 ps    -69.4 ps
t2: t1, and the nets held to M6 and M7          -171.5 ps    -81.4 ps    -106.2 ps  -78.8 ps    -161.2 ps
t3: the nets held to M6 and M7 alone            -52.2 ps     -40.0 ps    -10.0 ps   +5.4 ps     -52.2 ps
==============================================  ===========  ==========  =========  ==========  =========

The wider spacing (t1) took the router off M6 altogether for many legs: ``host_ntf_tvalid`` ran
94 um of its hub's leg and 103 um of another on M2. Holding the nets to M6 and M7 (t3) left 55 nets
that could not keep to those layers and went round, and with both rules (t2) 490 nets missed the
layers and 52,718 um of wire were written as taper. The command inputs gained 23 ps in t3, and the
notification outputs lost 37 ps. A rule on the nets alone did not bring them onto M6 where their
cells stand, as the next section shows.

Taller host regions
-------------------

The trials above left the chains in the host regions of the band's 15 south rows, 4 um of
height, in which M6 has 63 tracks for 134 parallel wires. Every chain's cells stand in those rows,
so each leg runs straight along them, and the router takes M4 beside M6 rather than a detour to
free M6 tracks in other rows. Across the strip at x = 150 um only 113 wires used M6, while 56 host
wires ran on M4 there. The regions are now as tall as the host wires need on M6: 134 wires at the
64 nm pitch take 8.6 um, 32 rows (t6). The network logic keeps the rest of the band.

Two more trials moved home's clock: t7 balanced home's branch 30 ps early, and t8 replaced its
delay buffer with a smaller one. Each trial was also timed as sign-off times it: the router's
DEF read into OpenROAD, extracted with the kit's rules and the sign-off via resistances, and timed
with the sign-off SDC procedures at the slow corner in functional mode. On fdb_top-r18 this
reproduces signoff-r4's ends exactly:

==========================  ===========  ==========  =========  ==========  =============
Database                    ntf outputs  cmd_tready  tready     cmd inputs  flow WNS
==========================  ===========  ==========  =========  ==========  =============
fdb_top-r18 (rev A)         -1.8 ps      +54.4 ps    -34.2 ps   -37.3 ps    -17.4 ps
t6: 32 host rows (rev A)    +8.8 ps      +27.9 ps    +12.9 ps   +22.2 ps    -15.2 ps
t7: t6, home 30 ps early    +32.0 ps     +71.9 ps    -8.2 ps    +5.7 ps     +10.1 ps
t8: t6, smaller delay cell  +2.1 ps      +11.6 ps    +23.0 ps   +19.4 ps    -11.7 ps
t6 rev B                    +29.9 ps     +24.8 ps    +6.6 ps    +15.7 ps    +5.2 ps
t7 rev B                    +50.8 ps     +70.4 ps    -13.5 ps   -2.3 ps     +11.6 ps
==========================  ===========  ==========  =========  ==========  =============

With 32 rows the chains put 75.7% and 80.9% of their wire on M6 (t6, against 61.0% and 73.8%).
The smaller delay cell of t8 gave the same
28 ps as the buffer it replaced, and home's early branch of t7 moved about 20 ps from the inputs to
the outputs, which rev B's ``host_ntf_tready`` cannot give. The flow's timer reads the outputs
about 20 ps worse and the inputs better than this timing, which is the gap noted in revb-r3.

Result
------

The taller regions (t6) are kept in the floorplan as fdb_top-r19, and rev B's ECO on them is
revb-r4. Home's clock is balanced as before. The whole sign-off runs of both revisions are in
signoff-r5.
