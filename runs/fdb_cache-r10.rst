fdb_cache r10: 20 scan chains and first sign-off timing
=======================================================

This run took the cache RTL of commit 3645d96 (the second RTL pass, 8 miss-CAM entries) from
synthesis to the finishing stage with the scan chains raised from 12 to 20, so that each clk chain
holds about 900 flops. It was then repeated from placement after commit 105d394, which joins the
supplies of the scan output buffers, and gave the same figures with no open supply pin. Sign-off's
slack, electrical and clocks checks were run on the routed database (``signoff run
signoff/fdb_cache.toml --only lock,slack,electrical,clocks``).

.. image:: fdb_cache-r10-place.png

Results
-------

=========================================  ========  ==========  =========  ==========
Stage (flow's own timer, SS, derates)      Cells     Setup WNS   Hold WNS   Delay cells
=========================================  ========  ==========  =========  ==========
Placement with scan                        70,472    +34.6 ps    -23.1 ps   0
Clock tree and hold repair                 78,831    +3.0 ps     +7.1 ps    7,231
Global route (1,726 tracks of overflow)    82,414    -40.3 ps    +5.1 ps    10,141
Detailed route, extracted                  82,414    +4.7 ps     +0.1 ps    10,141
=========================================  ========  ==========  =========  ==========

Against run r9 (commit 9048349, 12 chains) the cache lost 3,956 cells after routing, from the
second RTL pass, and its clk chains went from about 1,670 flops to 907 or 908. SLVT cells are 4.1%
after routing. Global routing ended with 1,726 tracks of overflow, at most 9 on one edge and mostly on M2 and
M6 around the SRAM columns, which detailed routing cleared. The router left no violation, and the finishing stage found no unconstrained
endpoint, illegal macro, open supply pin or unrouted net. The clk tree reaches its registers at
up to 427 ps by the flow's own measure, over its 300 ps target and over the 350 ps that the plan
leaves a partition.

::

    flow: scan chain 9 on clk: 908 flops
    flow: scan chain 19 on ring_clk: 240 flops
    flow: clk insertion at most 427.4 ps, target 300 ps
    flow: finish: cells 82414, flops 17483, scan_flops 17475, delay_cells 10141, slvt_cells 3383,
      slvt_share 4.1%, setup_wns 4.6, setup_tns 0.0, hold_wns 0.1, unconstrained_endpoints 0,
      illegal_macros 0, open_supply_pins 0, nets_without_wires 0

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 899 s
            note: paths that touch fakeram7_64x256 are estimates: the timing views are typical only
    FAIL  electrical   12 of 13 items passed, 897 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: req_ready,
            ring_in_valid, ring_out_ready

Setup and hold pass in func and shift at the slow, typical and fast corners on extracted
parasitics. The electrical check fails on three input ports that reach logic gates directly, because the flow
inserts no port buffers of its own. The slack figures rest on the SRAMs' typical-only views and are
estimates on every path that touches a macro. The clocks check and every other sign-off check
were not part of this run.

Repeat with port buffers (r11)
------------------------------

Commit d6b9e7a buffers every signal port in placement, to clear the electrical check. The cache
was run again from placement and its slack and electrical checks repeated.

=========================================  ========  ==========  =========
Stage (flow's own timer)                   Cells     Setup WNS   Hold WNS
=========================================  ========  ==========  =========
Placement with scan and port buffers       70,882    +36.2 ps    -10.6 ps
Clock tree and hold repair                 79,023    +3.3 ps     +8.6 ps
Detailed route, extracted                  82,769    -2.2 ps     +4.5 ps
=========================================  ========  ==========  =========

::

    PASS  slack        42 of 42 items passed, 793 s
    figures: period_ns=0.952 setup_slack_ns=0.005791 hold_slack_ns=0.003704
    FAIL  electrical   12 of 13 items passed, 791 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid

The clk tree reaches its registers at up to 422.2 ps by the flow's own measure (ring_clk
241.6 ps). Sign-off's own timer finds +5.8 ps of setup and +3.7 ps of hold, where the flow's timer reads
-2.2 ps of setup on the same database, so the flow's figure is the more pessimistic one here.
ring_in_valid still reaches logic directly: the placement log shows the setup repair removing
235 buffers, and this port's buffer is no longer in the routed database. Commit 2ec046b keeps
the port buffers from repair.
