fdb_home r4: the new port budgets through detailed routing
==========================================================

This run took home from synthesis to detailed routing in the shared build folder, with the
port budgets of commit eb179de and 26 scan chains. It is the first detailed route of home.
Before it, home no longer closed its own clock tree stage with these budgets: -70.9 ps and
-88.9 ps in the top's r3 and r4. The top's r4 also found five faults at home's ports, and this
run carried a fix for each.

Cause
-----

The clock tree stage of the top's r4 missed on four groups of ends.

::

    u_notify_queue.u_port.u_out_gate.u_icg/ENA (ICGx1)   1166.66  1255.53  -88.87
    req_ready[0] (output)                                  662.51   732.27  -69.76
    host_cmd_tready (output)                               567.31   619.84  -52.52
    host_ntf_tdata[22] (output)                            567.31   616.05  -48.73

``host_ntf_tready`` reached the enable of the clock gate that loads the notification output
register, whose setup is 64 ps and whose clock pin was 87 ps ahead of the reference register.
One ready reset synchronizer drove ``req_ready`` of all four shards and ``host_cmd_tready`` over
up to 470 um, through a chain of eight buffers and inverters. The ``host_ntf_tdata`` flops sat
behind the same clock gate, so their clock came 62 ps after the mean, and their x2 inverters
left the top with slews of up to 167 ps. Beside these, the top's router found no access point
for ``clk`` and ``rst_n``, which stood 0.012 um off the M5 tracks, and the top missed hold by
25.1 ps on ``scan_in[57]``.

Fix
---

* The stream output register holds its beat with a mux into plain flops, and the ready only
  selects the mux (commit 108a8ad). The AXI4-Stream behaviour is unchanged.
* Each shard's ``req_ready`` and ``host_cmd_tready`` have a reset synchronizer of their own
  (commit 23f557f). The placer put the shard synchronizers within 5 um of the north edge
  above their shards.
* ``clk`` and ``rst_n`` are snapped onto the M5 track grid (x 468.012 and 469.020 um).
* The floorplan sizes every host output driver to at least x4.
* The scan inputs took a minimum input delay of -30 ps in this run. That value was not kept:
  see r5.

Every bench run passed after each RTL change. Synthesis gave 85,226 cells with 23,476
registers.

Results
-------

Setup is at the slow corner with derates, on ideal clocks at placement and propagated ones
after. Hold is at the fast corner. The route is timed on extracted wires.

=======================  ========  =========  =========  ==========  =========  ===
Stage                    Cells     Area, um2  Setup WNS  Setup TNS   Hold WNS   DRC
=======================  ========  =========  =========  ==========  =========  ===
Placement                98,382    67,573     +18.0 ps   0           -3.1 ps
Clock tree               105,163   68,293     -17.9 ps   -1.1 ns     +1.0 ps
Global route             114,366   68,962     -27.5 ps   -2.5 ns     -9.4 ps
Detailed route           118,657   69,209     -28.1 ps   -1.3 ns     +0.8 ps    0
=======================  ========  =========  =========  ==========  =========  ===

The route closed with no violation. At the clock tree the worst ends were the request capture
flops in shards 2 and 3 (-17.9 ps) and the notification output flops behind ``host_ntf_tready``
(-14.1 ps), and every ready output met. After routing the misses are the request capture flops
of shard 2 (-28.1 ps), 13 ``host_ntf_tdata`` outputs (-17.7 ps), a fill output register behind
``fill_ready`` (-14.1 ps) and a few fill and invalidation outputs (-9.7 ps):

::

    g_shard[2].u_shard.in_request[52]$_DFF_P_/D   1239.90  1268.04  -28.14
    host_ntf_tdata[49] (output)                     502.57   520.30  -17.73

A request input captured at a shard's pins needs hold delay, because the hold check sees its
flop clocked 43 ps after the reference register at the fast corner, and the setup check sees it
clocked 51 ps before the reference at the slow corner, where the HB4, HB1 and HB2 cells cost 197
ps. About 35 ps of this spread is the 5% derate on the clock paths that the two registers do not
share. The output driver of ``host_ntf_tdata[49]`` was an INVx1 again, because timing repair had
taken the x4 back.

Eight ends were unconstrained at the clock tree and after it: ``req_data`` bits 14 and 15 of
each shard, which carry ``key[1:0]`` and have no load. The timer takes such a pin as an
endpoint once its budget counts from a reference register.

Not checked
-----------

Sign-off, finishing and flat timing with the top were not run. The views were not written
from this run.
