Host chains of the top at both revisions (trials host-t1 to host-t7, run fdb_top-r22)
=====================================================================================

The partitions of commit ``21fd023`` (fdb_cache-r22, fdb_home-r23) passed sign-off in run
signoff-r10, but ``signoff run --only slack`` on the top of the same commit (fdb_top-r21 and
revb-r6) failed at both revisions. Rev A missed the notification outputs by 10.0 ps
(``host_ntf_tdata[39]``), and rev B missed ``host_ntf_tready`` by 8.1 ps and
``host_ntf_tdata[17]`` by 2.5 ps. Each trial below changed the top's flow or rev B's ECO, was
laid out from the top's floorplan (or from rev A's finished top for an ECO alone) on the
partitions of that commit, and was judged by ``signoff run --only slack`` at each revision.

To see where the time went, the paths were timed again in the flow's own timer on the
parasitics and constraints that sign-off wrote; its slacks came within 1 ps of sign-off's. A
chain stage of about 100 um on M6 spent about 40 ps in its wire and 10 to 30 ps in its INVx13.
The slowest output chain took 74 ps longer than the fastest, with stage loads of 32 to 38 fF
against 18 to 22 fF, from neighbouring wires and from stretches on M4. With the same
clocks, rev A's outputs and rev B's inputs trade slack against each other, so each chain had to
become faster.

=======  ==========================================================  ============  ============
Trial    Change                                                      Rev A setup   Rev B setup
=======  ==========================================================  ============  ============
host-t1  wide, double-spaced wires on every host chain net in rev    not run       flow -96.6 ps,
         B's ECO: the router kept them at single width without the                 3% exceeded
         spacing, and global routing overflowed
host-t2  double spacing alone on every chain net in rev B's ECO      not run       flow -97.0 ps
host-t3  host regions twice as tall (two M6 tracks a chain)          -11.7 ps      -11.1 ps
host-t4  seven repeaters on an output chain, five on an input        +13.4 ps      -25.9 ps
host-t5  host-t4 with double spacing on rev B's input chains         not run       -11.3 ps
host-t6  host-t4 with two more repeaters on rev B's host_ntf_tready  not run       -13.3 ps
host-t7  host-t6 with double spacing on that chain                   not run       -12.6 ps
r22      host-t6 with each hub moved over its home pin               +7.9 ps       +15.6 ps
=======  ==========================================================  ============  ============

Host-t1 and host-t2 were stopped at the flow's figures, since global routing overflowed and
repair had to add cells; host-t1 changed 869 cells, over rev B's 860. In host-t5 the spaced
input chains went partly to M2 and M4, which have 3.9 and 1.7 times M6's resistance, and in
host-t7 the spacing gained 0.7 ps. Host-t4 met rev A by more than the outputs' miss, and rev B
then missed at five inputs. The placer had drawn the hubs of some chains up to 54 um west of
their home pins, and rev B's chains, which run east, doubled back over that distance; moving
each hub over its pin after placement met both revisions.

Run fdb_top-r22 is host-t6 with the hubs moved (commit ``f13481d``). Rev B's ECO then moves
804 cells and adds 2, 2.81% of 28,655. ``signoff run --only timing`` passed at both revisions on
it (rev A: setup +7.9 ps, hold +11.5 ps; rev B: setup +15.6 ps, hold +11.4 ps, with
``host_ntf_tready`` at +25.9 ps). The flow's own figures stayed negative (-23.1 ps after the
finishing stage, -24.6 ps after rev B's ECO), since its timer takes the budgets' reference
register at 424.7 ps of clock latency where sign-off's has 496 ps.

On the same layout the project's flat timing missed by 3.4 ps in rev A
(``host_cmd_tdata[40]``) and by 1.8 ps in rev B (``host_ntf_tready``), and home's skew read
74.1 ps; all three stand in ``signoff/pending``.
