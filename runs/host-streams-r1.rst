Host streams on the 1,050 um die (fdb_top-r14 to r17, with trial routes)
=========================================================================

On the first pass the top missed setup by 5.4 ps at one notification output (fdb_top-r13), with
four BUFx12f repeaters on double-width wires over about 470 um. The double-width wires broke the
deck's M6 spacing and bend rules (run signoff-r1), and on the new die home's host pins stand
about 520 um from either edge. The outline review showed the same miss growing to about 34 ps
(row O1).

The paths
---------

A notification output leaves a flop in home, crosses home's pin and the top's chain to the west
edge, and must arrive by 50% of the period after the top's reference register. ``host_ntf_tready``
comes back along the same length of chain and selects between holding and loading the same
flops. The sum of the two slacks does not depend on where home clocks those flops, only on the
chain, home's clock to output, its ready logic and the derates, so each attempt below is judged
by the sum as well as the worst end::

    Endpoint: host_ntf_tdata[36] (output port clocked by clk)
      144.1  u_home/clk
      496.6  u_home/host_ntf_tdata[36]     home's clock tree, flop and output buffer
       31.4  host_hub_host_ntf_tdata_36516/Y (BUFx12f_ASAP7_75t_SL)
       60.7  host_repeater_1 ... 63.4 host_repeater_3, 42.2 host_repeater_4 (port buffer)
      -25.7  slack (fdb_top-r15, on route.spef)

Attempts
--------

=====================================================  ===================  =================  =========
Chain and home's clocking                              Notification outputs  host_ntf_tready    Sum
=====================================================  ===================  =================  =========
Six BUFx12f repeaters, home r16 (fdb_top-r14)          -42.5 ps             +20.8 ps           -21.7 ps
Five BUFx12f repeaters, home r16 (trial)               -27.7 ps             +4.8 ps            -22.9 ps
Four BUFx12f repeaters, home r16 (trial)               -14.0 ps             +29.5 ps           +15.5 ps
Three BUFx12f repeaters, home r16 (trial)              -51.8 ps             +40.2 ps           -11.6 ps
Four BUFx12f repeaters, home r21 (fdb_top-r15)         -25.7 ps             -6.0 ps            -31.7 ps
Six INVx8 stages, home r21 (fdb_top-r16)               -30.6 ps             +7.7 ps            -22.9 ps
Six INVx13 stages, home r21 (trial)                    -32.3 ps             +18.7 ps           -13.6 ps
Six INVx13 stages, home r21 (fdb_top-r17)              -33.3 ps             +17.2 ps           -16.1 ps
=====================================================  ===================  =================  =========

Home's host output flops were first moved one tree stage early through one buffer of their own
(home r17 and r20), which made them about 45 ps early and broke ``host_ntf_tready`` inside home
by 18.6 ps. Home r21 clocks them through two buffers of their own from the same net, which keeps
the tree's depth and puts them at home's mean arrival (412.9 against 413.5 ps). Home's view of
r21 gives them a clock to output 22 ps longer than r16's, because its whole tree is about 15 ps
deeper after the scan order, which is why the same chain did worse on r21 than on r16.

The double-width wires were not tried again, since the deck allows M6 only at odd multiples of
its width, does not let it bend and the router held the wide wires to the plain spacing.

Result
------

fdb_top-r17 keeps six INVx13 stages. The flow's timer reads -20.3 ps after the finishing stage
(-33.3 ps on the routed wires), with ``host_cmd_tready`` at -9.4 ps and the host command inputs at
+13.8 ps. The shortfall of about 16 ps in the sum is set by the 520 um of wire at 0.63 V, home's
flop and output buffer (about 100 ps), its ready logic (about 160 ps) and the 5% derate on two
clock paths of about 500 ps that share only the trunk's first 95 ps. It stays open in
``signoff/pending``. A register slice beside the edge pins would need an RTL change after the
freeze, and in rev B its flops and their clock tree would have to move to the east edge, which
the frozen clock tree does not allow.
