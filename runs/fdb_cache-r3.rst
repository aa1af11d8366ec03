fdb_cache r3: placement and clock tree at commit e55471d
========================================================

This run repeated r2's flow on the cache RTL of commit e55471d, in which the queue head and the
miss-CAM plan were shortened. It is the first placement that meets the timing target, and it
fixes the placed cell count from which the sizing parameter can be chosen.

.. image:: fdb_cache-r3-place.png

Size
----

=========================================  ===========  ==========
Step                                       Cells        Area, um2
=========================================  ===========  ==========
Synthesis (with the 8 SRAMs)               96,740       26,910
Placement, scan flops and repair           107,196      29,918
Clock tree and hold repair                 120,512      31,162
=========================================  ===========  ==========

The netlist has 23,031 registers, of which 23,027 are scan flops and 4 are reset synchronizer
flops. Hold repair added 11,088 HB delay cells, SLVT is 4.6% of the cells, and utilization is
62% after the tree in the 225 x 229 um outline. The eleven clk chains hold 2,071 or 2,072 flops
each and the ring_clk chain 240.

Timing
------

============================================  ========  ========
Figure (slow corner, derates on)              r2        r3
============================================  ========  ========
Setup WNS at placement, ideal clocks, ps      -155.6    +45.1
Setup TNS at placement, ps                    -65,441   0
Setup WNS after the tree and repair, ps       -183.4    +19.3
Hold WNS after the tree (both corners), ps    +8.5      +6.3
clk insertion, slow and derated, ps           467       461
============================================  ========  ========

The worst paths after the tree are the request issue register (``u_issue.req_data``,
+19.3 ps), the result queue's held beat count (``beats_held``) and the miss-CAM waiter counts
(``u_mcam.waiters``), all met. At placement the worst was ``g_lane[0].u_lane.result_port[1]``
at +45.1 ps.

::

    flow: place: cells 107196, flops 23031, scan_flops 23027, delay_cells 0, slvt_cells 5663,
      slvt_share 5.3%, setup_wns 45.1, setup_tns 0.0, hold_wns -2.9
    flow: cts: cells 120512, flops 23031, scan_flops 23027, delay_cells 11088, slvt_cells 5555,
      slvt_share 4.6%, setup_wns 19.3, setup_tns 0.0, hold_wns 6.3

Open
----

The clk tree reaches its registers at 358 to 401 ps by the tree builder and 461 ps at the slow
corner with derates, over the 350 ps that the top's budget leaves a partition. The queue's
clock gates are reached 290 ps before their registers, so every gate enable loses that time.
The cell count is twice the plan, the clk chains are twice the planned length, and the tree
and routing stages after it were not part of this run.
