fdb_cache r1: first full-size synthesis and placement
=====================================================

This run took the cache RTL of commit 83d9693 (MCAM_ENTRIES 40) through synthesis, floorplan, power
grid and placement with scan stitching. It decided the size of the outline and showed that the
flow's free test pins were timed against a functional budget that no mode has.

Size
----

Synthesis gave 96,137 cells with 22,064 registers, against the 58,000 cells planned for the
cache, and 26,639 um2 of Liberty area, of which the eight SRAMs take 12,139. Its own estimate
of the layout missed the period by 197 ps. The placed netlist
held 112,075 standard cells after scan swap and repair (no hold repair yet). The outline came out
at 225 x 228 um for 62% utilization, far from the 130 um of height that a 310 um die leaves
each cache row. The 22,060 scan flops fill the eleven clk chains with about 1,984 flops each,
against the plan's 1,000.

::

    flow: cells 14500 um2, macros 12449 um2, die 225.00 x 227.88 um
    flow: scan chain 0 on clk: 1983 flops

Timing
------

The worst setup path at placement (ideal clocks, slow corner, derates on) was a port-to-port
path from test_mode through the reset synchronizer's OR and the ready AND to pipe_req_ready:
40% of input delay and 55% of output delay left 368 ps for a path that sign-off never times,
because test_mode is a constant in functional mode and shift mode runs at 10 ns.

::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: pipe_req_ready (output port clocked by clk)
      380.8  380.8 ^ input external delay
      575.6 ^ _131384_/Y (AND2x4_ASAP7_75t_SL)
                            -181.2   slack (VIOLATED)

The functional constraints now let the test pins change at the clock edge and give them no
budget. Shift mode keeps its 40% of the 10 ns period (commit 51d6d0a). The next worst paths
were real: the miss-CAM plan and waiter updates (u_mcam.plan_index, u_mcam.waiters) from the
lanes' result registers, at -139 ps.

The table gives r1's worst paths before the constraint change. The change removes the first
row, and a run on the same RTL with the new constraints was not made, because the RTL moved on.

=========================================================  ==========
r1 path (start to end)                                     Slack
=========================================================  ==========
test_mode to pipe_req_ready                                -181.2 ps
g_lane[3].u_lane.result_key to u_mcam.plan_index[3][0]     -138.6 ps
u_mcam waiter update (u_mcam.waiters[30][2])               -121.6 ps
=========================================================  ==========

Not checked
-----------

The clock tree, hold repair and routing were not run in r1. The RTL was still changing, so r1's
cell counts are those of that commit only.
