fdb_cache r2: placement and clock tree at commit 36ba1da
========================================================

This run took the cache RTL of commit 36ba1da through placement, the clock tree and hold repair,
with the test pins free and without a functional budget (commit 51d6d0a). It measured the
placed size with scan and hold repair, the clock insertion, and the two RTL paths that keep the
cache from its timing target.

.. image:: fdb_cache-r2-place.png

Size
----

=========================================  ===========  ==========
Step                                       Cells        Area, um2
=========================================  ===========  ==========
Synthesis (with the 8 SRAMs)               95,751       26,768
Placement, scan flops and repair           111,541      30,035
Clock tree and hold repair                 124,219      31,253
=========================================  ===========  ==========

The placed count holds 22,754 scan flops, 10,965 HB delay cells from hold repair (SRAM inputs
and shift paths), about 1,800 clock buffers and 9,250 SLVT cells (7.4%). Utilization is 61%
after placement and 63% after the tree. The count is more than twice the 58,000 planned, and
above the 110,000 cells at which sign-off still fits this machine on ASAP7. The eleven clk
chains hold about 2,070 flops each, where the plan allows about 1,000.

Timing
------

Setup at placement, slow corner with derates and ideal clocks: WNS -155.6 ps, TNS -65.4 ns, at
666 endpoints. The target was -48 ps. After the tree (propagated clocks, setup and hold repair):
WNS -183.4 ps, TNS -87.0 ns, hold WNS +8.5 ps.

Two paths set the slack, and both come from the RTL's structure rather than from placement:

* ``pipe_rsp_ready`` (input, 55% external delay) through 15 cells to ``u_queue.head_key[*]``,
  ``u_queue.head_entry``, ``u_queue.occupied`` and the rest of the queue head (about 450
  endpoints). The result ready advances the queue head without a register at the port, while
  the plan has every port captured in a flip-flop. The logic after the port takes 511 ps of
  the 398 ps left.

  ::

      Startpoint: pipe_rsp_ready (input port clocked by clk)
      Endpoint: u_queue.head_key[58]$_DFFE_PP_
        523.6  523.6 ^ input external delay
         34.4  774.1 v _151118_/Y (OR2x6_ASAP7_75t_SL)
         68.2  933.9 v _160110_/Y (OA332x2_ASAP7_75t_SL)
                -155.6   slack (VIOLATED)

* ``g_lane[0].u_lane.result_key[10]`` (stage 4 register) through 20 cells to
  ``u_mcam.plan[2][0]`` and ``u_mcam.plan_lane``: the key compare against every miss-CAM entry
  (fanout 39, then OR5, OR3 and OR4 reductions) and the allocation plan in one cycle, 1,036 ps
  against 885 ps required.

Clock tree
----------

The tree builder reported a clk latency of 365 to 412 ps with 47 ps of skew and 9 levels for
22,700 sinks. With the 5% late derate the slow corner reads 467 ps, against the 300 ps aimed
at and about 350 ps that the top's budget allows a partition. The queue's clock gates are
reached 260 ps before their registers, which costs every gate's enable path that much. The
ring_clk tree (240 sinks) was held back to 261 ps, although its own wire is 631 um.
On the same netlist, leaf clusters of 24 sinks within 40 um gave the figures in the first
column and 32 within 60 um (now set) those in the second:

====================================  ==========  ==========
Figure                                24, 40 um   32, 60 um
====================================  ==========  ==========
Tree builder's latency, ps            373 - 412   365 - 412
Slow corner, derated, latest, ps      499         467
Setup WNS after the tree, ps          -172.3      -183.4
====================================  ==========  ==========

Not checked
-----------

Routing, extraction, the fast corner's hold after routing and sign-off were not run. The chain
stitching was counted but no shift simulation was made.
