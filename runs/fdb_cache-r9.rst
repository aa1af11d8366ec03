fdb_cache r9: the whole flow at MCAM_ENTRIES 8
===============================================

This run took the RTL of commit 9048349, where MCAM_ENTRIES is 8, from synthesis to the
finishing stage with one ``make cache-finish`` on the committed flow. It took 4 minutes 18
seconds on 8 threads. It is the reference run of the cache until the RTL changes.

.. image:: fdb_cache-r9-place.png

Size
----

The outline shrank with the netlist, from 225 x 230 um to 225 x 192 um, at the same 62%
target. The cache is still over the planned 58,000 cells at the smallest accepted miss-CAM
depth, because most of its 18,609 registers lie outside the miss CAM.

===========================================  ===========  ==========
Step                                         Cells        Area, um2
===========================================  ===========  ==========
Synthesis (with the 8 SRAMs)                 65,956       22,733
Placement, scan flops and repair             74,370       25,167
Clock tree and hold repair                   83,920       26,033
Global and detailed route, finishing         88,365       26,336
===========================================  ===========  ==========

After routing the netlist holds 18,605 scan flops, 11,326 HB delay cells and 3,239 SLVT cells
(3.7%), at 64% utilization. The eleven clk chains hold about 1,670 flops each, the ring_clk
chain 240.

Timing
------

==============================================  ==========
Figure (derates on)                             Value
==============================================  ==========
Setup WNS at placement, ideal clocks, ps        +16.4
Setup WNS / hold WNS after the tree, ps         +18.0 / +6.8
Setup WNS / TNS after global route, ps          -35.2 / -253
Setup WNS after routing, extracted, ps          +19.3
Hold WNS after routing, extracted, ps           +4.5
Setup / hold WNS after finishing, ps            +19.1 / +4.6
Router violations                               0
Die share over routing capacity                 10.6%
clk insertion, tree builder, ps                 341 - 380
clk insertion, slow corner, derated, ps         450
==============================================  ==========

::

    flow: route: cells 88365, flops 18609, scan_flops 18605, delay_cells 11326,
      slvt_cells 3239, slvt_share 3.7%, setup_wns 19.3, setup_tns 0.0, hold_wns 4.5

The worst setup endpoints after finishing are the miss-CAM plan (``u_mcam.plan_lane[2][1]``,
+19.1 ps) and the table's valid bits (``u_table.valid[8][0]``, +23.8 ps). Global routing read
35 ps short on estimated wires and extraction recovered it. The route stage found hold met on
extracted wires and made no repair.

Open
----

The clk tree is still over the 350 ps that the top's budget leaves a partition. The chains are
1.7 times the planned length. Sign-off has not been run on this database.
