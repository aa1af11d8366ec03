fdb_top r5: the top on the routed partitions' views
===================================================

This run took the top through detailed routing in the shared build folder, on the views of the
cache of run fdb_cache-r10 (port buffers, 20 scan chains) and of home's run r8 (routed, port
buffers, 26 scan chains), with the RTL, constraints and flow of commit 1705781. It is the first
top run whose partitions carry the final scan ports (116 chains in all) and whose scripts are all
in the repository.

.. image:: fdb_top-r5-place.png

Cause and fix
-------------

The first attempt stopped in the power grid stage (PSM-0069, VDD connectivity). Home's outline is
now 122.04 um tall, so the north margin's mid-level, where the five rst_n buffers were placed,
fell between two rows and their rails stayed unconnected. Commit 1705781 puts them on the
nearest row of the margin, and the grid then closed.

Results
-------

==================  =======  ==========  =========  =========  =========
Stage               Cells    Setup WNS   Setup TNS  Hold WNS   Overflow
==================  =======  ==========  =========  =========  =========
Placement           24,864   -18.4 ps    -18.4 ps   +19.2 ps
Clock tree          26,982   -107.6 ps   -5.8 ns    -44.0 ps
Global route        30,184   -57.2 ps    -0.63 ns   -1.1 ps    103
Detailed route      32,598   -28.5 ps    -0.12 ns   -1.4 ps    0 violations
==================  =======  ==========  =========  =========  =========

Setup is the flow's own, at the slow corner with derates, on the views and on extracted wires
after routing, so every path into or out of a partition is an estimate. Placement now meets the
milestone's -48 ps. The die is 950 x 375.57 um (2.53:1), with caches of 225 x 187.38 um and home
of 936 x 122.04 um. The clk tree reaches the top's own registers at 384 to 399 ps by the tree
builder. The top's nine clk chains hold 992 or 993 flops each and its ring_clk chain 3. Global routing left 103 tracks of overflow on 98 edges, all with free tracks, and
detailed routing closed with no violation and no unrouted net.

::

    flow: route: cells 32598, flops 8939, scan_flops 8935, delay_cells 7542, slvt_cells 3194,
      slvt_share 9.8%, setup_wns -28.5, setup_tns -123.5, hold_wns -1.4,
      unconstrained_endpoints 10, illegal_macros 0, open_supply_pins 0, nets_without_wires 0

Open
----

Setup (-28.5 ps) and hold (-1.4 ps) still miss after routing. The ten unconstrained ends are the
partitions' rst_n and ring_rst_n pins, which their views give no timing check. Flat timing across
the levels, sign-off and rev B were not run.
