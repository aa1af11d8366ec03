Layers and spacing of the host chains (trials t1 to t3 on fdb_top-r18)
======================================================================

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
other horizontal buses share M4 and M6 in the 45 um strip, and the router fills M6 first with the
nets that it takes first.

Trials
------

Each trial ran the global route, detailed route and finishing stages of fdb_top-r18 again from its
clock-tree database, with the settings below added before global routing. The slacks of the four
groups come from one script of the flow's timer on each trial's finishing database and extracted
wires, the worst end of each group. The last column is the finishing stage's own report, which
reads the same wires a little differently (-17.4 against -25.4 ps at the outputs of r18):

==============================================  ===========  ==========  =========  ==========  =========
Trial                                           ntf outputs  cmd_tready  tready     cmd inputs  flow WNS
==============================================  ===========  ==========  =========  ==========  =========
fdb_top-r18 as built                            -25.4 ps     +9.9 ps     +8.5 ps    -6.0 ps     -17.4 ps
t1: host nets at twice the spacing on M4 to M7  -79.0 ps     -27.4 ps    +33.9 ps   -3.9 ps     -69.4 ps
t2: t1, and the nets held to M6 and M7          -171.5 ps    -81.4 ps    -106.2 ps  -78.8 ps    -161.2 ps
t3: the nets held to M6 and M7 alone            -62.8 ps     -50.6 ps    +2.2 ps    +17.6 ps    -52.2 ps
==============================================  ===========  ==========  =========  ==========  =========

The wider spacing (t1) took the router off M6 altogether for many legs: ``host_ntf_tvalid`` ran
94 um of its hub's leg and 103 um of another on M2. Holding the nets to M6 and M7 (t3) left 55 nets
that could not keep to those layers and went round, and with both rules (t2) 490 nets missed the
layers and 52,718 um of wire were written as taper. The command inputs gained 24 ps in t3, and the
notification outputs lost 37 ps. M6 in the strip has room for about half of the host wiring
beside the other buses, so no rule on these nets alone moves all of them to M6.

Result
------

None of the trials was kept. The host streams stay open in ``signoff/pending``, as in
host-streams-r1. Moving part of the network buses off M6, or giving the strip more height, would
free M6 for the host chains. The strip's height is set by the outline review, and the buses' own
layers by their budgets, so neither was tried here.

The rule that t3 used is the router's own command and is not part of the flow.
