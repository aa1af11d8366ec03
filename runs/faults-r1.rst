Mended RTL of the fault report: bench cases and trial layouts
=============================================================

The fault report on stale ports during a flush, dropped learns, late aging and the learner's
src_known named four RTL faults and two checks weaker than the specification. This record gives
the bench cases that show each fault, the trial layouts of the mended RTL and the checks run on
them. The layout that goes to sign-off is recorded in runs/signoff-r9.rst.

Bench cases
-----------

Four runs were added to the bench. Each fails on the RTL of release 1.0 (commit ``82ed95b``) and
passes on the mended RTL, where ``make bench`` gave 14 passed, 0 failed in 63.6 s.

===================  ==============================================================================
Run                  Failure on release 1.0
===================  ==============================================================================
flush_moves          ``station 05a994d730693cf from port 24 accepted at 13233, 48 cycles after its
                     move notification, reported moved``, and 16 such packets in all
learns               ``3 new stations of shard 0 sent in one cycle to an idle block: 2 learned, 2
                     notified, 1 counted dropped``; ``8 stations of shard 0 moved in one cycle ... 6
                     at the new port``; ``lane 1 from port 197 gave src_known 1 moved 1, expected
                     0 0`` in every round; a held learning lane behind 3 or 4 beats gave src_known 1
aging_load           passes at MCAM_ENTRIES 8, where the queue never filled
48:aging_load        ``silent station 05a48d5c6c89650 learned at 1767 aged out at 5189, 3422 cycles
                     later, above 3168``, and four more between 3,223 and 3,369 cycles
===================  ==============================================================================

The run ``48:aging_load`` is built from a copy of ``fdb_pkg`` with ``MCAM_ENTRIES`` 48, made in
the build folder by ``scripts/run_bench.sh``, since the fault shows only when the caches pass the
full miss rate to home. Sign-off's bench, gate-level and mutant checks run the three new runs at
the committed depth and not the depth-48 build. The host run now holds the notification stream to
fill the queue, since learns are no longer dropped while it flows, and counts table-full events
whose notifications find no room. Its check was seen to fail with a planted off-by-one.

The overflow of cause (a) in item 1 was not reproduced in simulation. Its mend rests on the room
count and on the assertion that ``fdb_home_fifo`` and the write buffers now raise on a push into a
full queue, which no run has fired.

Trial layouts
-------------

The mended RTL was laid out three times before sign-off, each from synthesis in one build folder,
with the flow-results gate's ends reports and rev B's cache ECO of the same branch.

=========  ====================================  ==========  ============  ===========  ==========
Trial      Change                                Cache       Home          Top          Rev B top
=========  ====================================  ==========  ============  ===========  ==========
faults-t1  four-entry invalidation queue         +4.7 ps     +0.5 ps       -35.4 ps
faults-t2  eight-entry invalidation queue        +4.7 ps     -1.1 ps       -15.3 ps     -5.8 ps
faults-t3  a third route round on a miss         +4.7 ps     -0.2 ps       -22.3 ps     -28.3 ps
=========  ====================================  ==========  ============  ===========  ==========

The figures are the flow's setup after the finishing stage (rev B: after its ECO). Home grew from
107,497 to 111,657 cells and the cache from 75,183 to 76,440. The top's misses are all at the
notification outputs, and they move by tens of picoseconds between trials that change home by
a few hundred cells, since home's view and the top's branch balance then change together. In t1
the top gave home a second delay buffer (489 ps raised to 536 ps against caches at 538 ps), and
a trial that counted the buffers so that home kept one (514 ps) gave -35.9 ps, because the top's
own registers, which hold the reference, moved with it.

Checks on faults-t3:

======================================  ==========================================================
Check                                   Result
======================================  ==========================================================
make flat-timing                        pass: slow func setup +3.2 ps, fast func hold +8.0 ps
make flat-timing-revb                   FAIL: slow func setup -14.2 ps, host_ntf_tready into
                                        u_home/u_notify_queue.u_port.out_data[17]
make clock-tree                         FAIL: home 61.6 ps (slow), 60.3 ps (fast); block 122.0
                                        ps at the slow corner
make check-floorplan, check-targets     66 of 66, 36 of 36
signoff run fdb_top --only slack        FAIL: setup -14.6 ps at host_ntf_tdata[14]
signoff run fdb_top_revb --only slack   pass: setup +12.4 ps, hold +11.1 ps
======================================  ==========================================================

Home's outline came to 1,036 x 112.86 um (116,923 um2) at 62% utilization, over the locked
116,500 um2, so home's height is now fixed at the 400 rows that the locked area allows.

Rev B's pipe_rsp_ready
----------------------

The first flat timing of rev B, on release 1.0's databases, missed by 11.1 ps from
``pipe3_rsp_ready`` into cache 3's queue (runs/flat_timing-r4.rst)::

    -11.1  pipe3_rsp_ready -> u_cache3/u_queue.current$_SDFFE_PP0P_/D

Rev B's cache held that input to rev A's 58% while the top's pin buffer and wire take about 45 ps.
It now takes the requests' 62%, and the cache ECO also removes the hold buffers on its paths that
miss that budget (7 buffers, up to 28 ps short). On the same databases the ECO then met +5.2 ps
setup and +12.0 ps hold with 1.88% of the cells changed, and flat timing of rev B moved to -4.0 ps,
at ``host_cmd_tdata[55]`` and ``host_ntf_tready``.

Home's skew
-----------

A fifth attempt at home's skew, on release 1.0's RTL, gave each SRAM's own clock buffer the
BUFx24 cell. The latest SRAM came 11.5 ps later (580.9 ps against 569.4 ps) and home's skew rose
to 66.8 ps at the slow corner, because the larger input loads the feed net, which hangs 91 um from
that SRAM's buffer. It was not landed.
