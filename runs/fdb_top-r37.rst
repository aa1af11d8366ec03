The top on the 62% cache, and its host chains (fdb_top-r26 to fdb_top-r37, revb-r10 to revb-r14)
===============================================================================================

The cache's new outline makes the die 1,050 x 353.16 um. Every top run here starts from the
same top RTL and settings as fdb_top-r25; the runs differ in the cache views they read and in
the changes named. Flow figures are the flow's own at the slow corner on extracted wires, after
the finishing stage unless the table says otherwise. Flat figures come from ``make flat-timing``.

=============  ===============================================  =========  ========  =======
Run            Change                                           Flow       Flat      Cells
=============  ===============================================  =========  ========  =======
fdb_top-r26    cache fdb_cache-r25                              -11.8 ps   -21.8 ps  31,099
fdb_top-r27    notification chains held to M6 and M7            -69.5 ps             30,809
fdb_top-r28    cache fdb_cache-r27                              -2.1 ps    -1.3 ps   27,461
fdb_top-r29    notification chains held to M5 and M6            -46.6 ps             27,529
fdb_top-r30    chains' wires derated 1.5 while global routing   -6.5 ps              27,445
fdb_top-r31    fdb_top-r28 built again                          -2.1 ps              27,461
fdb_top-r32    finishing stage routes late notification         -8.7 ps              27,461
               chains again, old wires put back by hand
fdb_top-r33    the same, each try a trial of the layout tool    -0.3 ps    +0.7 ps   27,461
fdb_top-r34    cache fdb_cache-r28                              -7.4 ps              31,176
fdb_top-r35    repair covers every host chain under 0 ps        +7.6 ps    -3.1 ps   31,176
fdb_top-r36    and every host chain under 12 ps                 +7.6 ps              31,176
fdb_top-r37    and each stage of a chain whose whole retry      +11.0 ps   +0.2 ps   31,176
               lost
=============  ===============================================  =========  ========  =======

Every miss in these runs lay on the host chains: a notification output (``host_ntf_tdata``) or
a host command input into home (``host_cmd_tdata``). The chains are hand-built: an INVx13 above
home's host pins and seven repeaters (five on inputs) at even steps of about 80 um along the
strip, held from repair. Their delay depends on the layers that global routing gives them. In
fdb_top-r25 they ran almost wholly on M6; in fdb_top-r28 many stages ran up to two thirds of
their length on M4, whose resistance is 1.7 times as high, and the seven stages of
``host_ntf_tdata[53]`` took 275 ps against 253 ps for a chain on M6::

    host_stage_1_host_ntf_tdata_53 81.02um M4 55.07um M7 0.13um
    host_stage_6_host_ntf_tdata_53 81.96um M4 73.60um

Causes and what did not work
----------------------------

- fdb_top-r26 and fdb_top-r34 read cache views whose fill and invalidation inputs needed their
  data far earlier than before (fdb_cache-r25 kept 0.7 ps at ``fill_data[7]``). Global routing's
  repair then chased paths into the caches, added about 3,500 cells to the strip, and the
  crowded M6 pushed the host chains further onto M4. fdb_cache-r27's route stage took those
  hold buffers back, and fdb_top-r28 added 500 cells at global routing.
- Holding the chains to M6 by a per-net layer range (fdb_top-r27 and r29) kept them off M4 but
  sent them up to 29 um out of their way on M5 or M7 to reach free M6 tracks.
- Counting the chains' wires 1.5 times as slow while global routing chose layers (fdb_top-r30)
  left them on M4.
- Routing all late chains again with M2 and M4 nearly closed gained on some chains and lost up
  to 16 ps on others, and putting the old wires back by detaching and attaching them did not
  restore them (fdb_top-r32). Trials of the layout tool take a try back exactly.
- Flat timing reads the notification outputs against a cache register near the block's mean
  arrival, which shares no clock path with home, while the flow reads them against a top
  register behind the same trunk buffer as home, with 14.6 ps of reconvergence credit. In
  fdb_top-r35 that put ``host_ntf_tdata[30]`` at +7.6 ps in the flow and -3.1 ps flat, so the
  repair now tries every chain under 12 ps.

The finishing stage of fdb_top-r37 tried three chains::

    flow: chain to u_home/host_cmd_tdata[37]: -6.9 ps, 17.1 ps routed again, worst 8.0 ps, kept
    flow: chain to host_ntf_tdata[30]: 8.0 ps, 2.5 ps routed again, worst 2.5 ps, taken back
    flow: stage host_stage_2_host_ntf_tdata_30 to host_ntf_tdata[30]: 8.0 ps, 9.4 ps routed again, worst 9.4 ps, kept
    flow: stage host_stage_5_host_ntf_tdata_30 to host_ntf_tdata[30]: 9.4 ps, 10.5 ps routed again, worst 10.5 ps, kept
    flow: stage host_stage_7_host_ntf_tdata_30 to host_ntf_tdata[30]: 10.5 ps, 11.3 ps routed again, worst 11.3 ps, kept
    flow: chain to u_home/host_cmd_tdata[20]: 11.6 ps, 36.9 ps routed again, worst 11.3 ps, kept

The route stage itself still reads -6.9 ps at ``host_cmd_tdata[37]``; signoff/pending lists it,
since the flow-results gate judges the route stage.

Results on fdb_cache-r28, fdb_home-r28, fdb_top-r37 and revb-r14
----------------------------------------------------------------

=============================  =================  ==================
Check                          Rev A              Rev B
=============================  =================  ==================
Flow, top                      +11.0 / +11.9 ps   +8.6 / +11.9 ps
Flow, cache                    +4.9 / +10.0 ps    +4.1 / +10.0 ps
Flat setup, slow func          +0.2 ps            +5.5 ps
Flat hold, fast func           +7.2 ps            +7.2 ps
Flat shift, both corners       pass               pass
Block skew, SS / FF            78.7 / 75.5 ps     78.3 / 75.4 ps
Home skew, SS / FF             48.8 / 45.8 ps     48.8 / 45.8 ps
Cache skew, SS / FF            38.7 / 46.0 ps     38.7 / 46.0 ps
=============================  =================  ==================

The flat setup of rev A is set by ``host_ntf_tdata[30]`` (+0.2 ps), then ``host_ntf_tdata[19]``
(+1.5 ps); rev B's by ``pipe3_req_da[30]`` into cache 3 (+5.5 ps). ``make clock-compare``
passes: no clock tree cell of any level differs between the revisions, and rev B changes 1,267
of the cache's 79,574 cells (1.59%) and 806 of the top's 31,176 (2.59%). ``make
check-revb-budgets``, ``make check-targets`` (36 of 36; cache 62.2%, home 62.5%) and ``make
check-floorplan`` (66 of 66) pass. Global routing of the top overflows by 76 tracks on 75 gcell
edges, and detailed routing ends with no violation.

Not run on this layout in these runs: the sign-off command at any level from a commit, ``make
ir-sum``, and the sign-off of the tops. The flat setup margin of rev A, 0.2 ps, is smaller than
the 12.3 ps of fdb_top-r25.
