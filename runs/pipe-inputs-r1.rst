pipe inputs r1: delay cells on the top's pipe input ports, and rev B's 55%
==========================================================================

Rev B missed setup at the pipe inputs under its 55% budget: -49.3 ps at ``pipe3_rsp_ready`` in
the partial sign-off of run revb-r2, and -40.4 ps in the flow's timer when rev B was built again
on the rebuilt rev A top fdb_top-r17. This record reads the paths, finds why the top's repair put
delay cells on the pipe ports, and gives the fix that became run fdb_top-r18. The partitions are
cache r20 and home r21 throughout.

The paths
---------

The flow's timer (both corners loaded, rev B's functional constraints, rev B's extracted wires) on
the worst pipe input of rev B on fdb_top-r17::

    523.60 1005.91 v input external delay
     12.35 1018.25 v pipe3_rsp_ready (in)
     37.09 1055.34 v hold8203/Y (HB1xp67_ASAP7_75t_R)
     57.37 1112.71 v port_pipe3_rsp_ready1041/Y (BUFx4_ASAP7_75t_R)
      1.37 1114.08 v u_cache3/pipe_rsp_ready (fdb_cache)
           1082.25   data required time
            -31.83   slack (VIOLATED)

The same session at the fast corner gave this input 62.0 ps of hold, delay cell included. A script
of the flow's timer over all 940 pipe inputs of that database (not committed; its output was read
here) found 271 inputs short of setup, every one of them with a delay cell between its port and its
port buffer; 313 pipe input ports had one (264 HB1xp67, 49 HB2xp67 or a BUFx2 named by hold
repair). The pipe inputs without a delay cell kept at least 50.1 ps of hold at the fast corner.

At 55% the top keeps 3% of the period, 28.6 ps, from the pipe pin to the cache's pin: the cache
closes its pipe ports at 58% (its functional constraints). The delay cell alone takes 37 ps at the
slow corner and the RVT port buffer 48 to 57 ps.

Why the cells are there
-----------------------

They come from the tree stage. Its log (fdb_top-r17)::

    [INFO RSZ-0046] Found 136 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.561 |  -1.503 | u_cache0/pipe_req_vlan[21]
        final |       0 |     386 |            0 |    +0.0% |   8.370 |   0.000 | ...
    [INFO RSZ-0032] Inserted 386 hold buffers.

The repair works on wires estimated from placement, with a hold margin of 6 ps, and with both
corners loaded in one session. The port budgets count from the register nearest the mean clock
arrival, which the constraints find each time they are read. Read again on the tree stage's
database, ``pipe0_req_vlan[21]`` had 64.5 ps of hold with its cell; after the 47 delay cells on
pipe port nets that ``remove_buffers`` took were removed in that session, the reference register's
fast-corner arrival moved from 205.9 to 290.7 ps and the worst pipe input came to 10.8 ps. So the
pipe inputs' hold in the tree stage rests on which register the constraints take as reference at
that moment, while on extracted wires in the finished database no pipe input without a cell came
under 50 ps. The caches are built to take pipe inputs that change up to 20 ps before their
registers' mean clock (30 ps at the fast corner), so a pipe input needs no delay at the top.

Removing the cells in rev B's ECO would touch 271 cells besides the 670 host chain cells that it
moves, 941 against the 860 that 3% allows. The fix belongs in rev A.

Three builds
------------

Each started from fdb_top-r17's placed database in a build folder of its own, and ran the tree
stage to the finish and rev B's ECO. Figures are the flow's own, at the slow corner on extracted
wires.

=================================================  ==========================  ===============  ====================
Build                                              Rev A setup / hold          Delay cells      Rev B setup
=================================================  ==========================  ===============  ====================
r17 as built                                       -20.3 / +10.2 ps            1,048            -40.4 ps, pipe inputs
Pipe input port nets held from repair, from the    -16.7 / +13.1 ps            913              -22.4 ps, host; pipes
tree stage on (RVT port buffers)                                                                 down to -0.4 ps
Nets held and SLVT port buffers from the           -37.3 / +12.4 ps            838              -13.1 ps, host
floorplan (the whole top reflowed)
Nets held and port buffers swapped to SLVT at the  -17.4 / +9.8 ps             846              -15.7 ps, host
tree stage (kept: fdb_top-r18)
=================================================  ==========================  ===============  ====================

The second build placed everything again, and its host streams came out 17 ps worse. The third
keeps r17's placement, which held the host streams best of the reflows so far, and gives rev B's
pipe inputs at least 11.7 ps of setup and 30.7 ps of hold at the fast corner in the same script
(no delay cell on any pipe input), and its pipe outputs 38.3 ps. What is left in both revisions is
the host stream shortfall of runs/host-streams-r1.rst: rev A at home's ``host_ntf_tready`` input
and the notification outputs, rev B at ``host_ntf_tdata[0]``.

The change is in the top's clock script (``keep_pipe_inputs``), which the tree, global route and
detailed route stages read: the 940 pipe input port nets are held from repair, like the nets
behind their buffers, which the floorplan already held, and their buffers take BUFx4 in SLVT. The
top's SLVT share rose from 9.0% to 11.4% and the block's from 8.4% to 8.6% (``make
check-targets``).

Also tried
----------

Home's clock skew in flat timing (60.4 ps, pending row ``clock-tree``) is set by one SRAM whose
clock buffer stands at its pin, 90.9 um from the leaf buffer whose input net feeds it. A build of
home with each SRAM's buffer halfway between the two raised the tree stage's latest insertion from
566.7 to 598.9 ps; it was stopped there and not kept.

fdb_top-r18
-----------

28,308 cells, 846 delay cells, setup -17.4 ps (-180.3 ps in all) and hold +9.8 ps after the
finishing stage; global routing overflow 1,427 tracks before repair (r17: 638), detailed routing
with no violation. Rev B on it: 670 cells moved, 8 of them also resized, 670 of 28,308 in all (2.37%, 849 allowed; a cell that changed in both ways counts once), setup
-15.7 ps and hold +9.8 ps.
