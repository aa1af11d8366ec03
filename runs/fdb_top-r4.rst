fdb_top r4: detailed routing of the top
=======================================

This run took r3's top through detailed routing. It used the same RTL (commit 56de339), the
same budgets and r3's cache database. Home was built again with its ``clk`` and ``rst_n`` pins
snapped onto M5 tracks, in a copy of its floorplan script, because r3's route stopped on them
(no access point). Home's floorplan script in the repository still places them at x 468.000
and 469.008 um, a quarter of the pitch off the tracks. As in r3, every figure that crosses a
partition rests on the views and is an estimate.

Cause
-----

With home's pins on track, the first route stopped after four rounds with 3,331 violations,
because their count no longer fell, and extraction refused the layout for its 148 faults.

====================================================  ========  =====
Violations at the end                                 Layer     Count
====================================================  ========  =====
Short, pipe net to ``u_cache*``, at y 368 um          M5        1,040
Short, pipe net to ``u_cache*``, at y 368 um          M6        1,007
Short, strip net to ``u_home``, at y 131 um           M6        798
Short, strip net to ``u_home``, at y 131 um           M5        51
Others, spacing and cuts, mostly on the same rows     M5 to V6  435
====================================================  ========  =====

Every short lies on a partition's pin row. The views' LEF blocks each layer that a partition
uses over its whole outline (225 x 192.44 um for a cache), and so covers every pin, which
stands 0.084 um deep at the edge. All 1,040 pipe pins were shorted on M5.

Fix
---

On each layer that holds pins (M5 and M6 in both partitions), the obstruction now stops
0.5 um inside the outline. The rest of each partition stays closed to the top below M7.

A LEF with the partitions' real shapes also routed without a violation, but it opened their
interiors to the top's M2 to M6 wires, as the global router's M4 resource showed (7.26 M
instead of 2.18 M), against the plan's rule that the top uses only M7 over a partition. It
was not kept.

Results
-------

The top's own logic only. Area counts the top's cells with taps.

=====================  ========  ==========  ==========  ===========  ========  =========  =====
Step                   Cells     Area, um2   Setup WNS   Setup TNS    Hold WNS  Overflow   DRC
=====================  ========  ==========  ==========  ===========  ========  =========  =====
Synthesis              19,496    3,714       -256.8 ps   -197.0 ns
Placement              25,476    5,005       -65.2 ps    -0.1 ns      +19.4 ps
Clock tree             27,814    5,265       -159.9 ps   -7.2 ns      -48.5 ps
Global route           31,842    5,511       -97.1 ps    -1.9 ns      -5.5 ps   797
Detailed route         33,284    5,595       -70.0 ps    -1.4 ns      -25.1 ps             0
=====================  ========  ==========  ==========  ===========  ========  =========  =====

The route closed in six rounds, was extracted, took hold repair on 2,872 nets and closed again
in six more. The route's timing is on the extracted wires.

The rebuilt home changed the top's placed result from r3's -45.8 ps to -65.2 ps with the same
top scripts. The late ends are still home's host ports: ``host_ntf_tready`` -65.2 ps,
``host_cmd_tready`` -25.8 ps and ``host_ntf_tdata`` -9.4 ps at placement. Home's own clock-tree
result was -88.9 ps (TNS -5.7 ns, 107,195 cells) against r3's -70.9 ps. The top's placed WNS
therefore rests on how home closes its host ports, and the milestone of -48 ps holds in r3 and
not here.

After routing, the setup misses are home's host outputs (``host_cmd_tready`` -70.0 ps,
``host_ntf_tdata[63]`` -61.2 ps and 60 more), and the hold misses are three scan inputs into
home (``scan_in[57]`` -25.1 ps, ``scan_in[48]`` -15.3 ps, ``scan_in[58]`` -12.1 ps at the
fast corner). These wire straight from the top's pins to home, as the pipe inputs do to the
caches, and home's scan inputs do not yet allow for the branch balance.

The global route overflowed 797 tracks after repair, against r3's 193 on the same top scripts,
in the band between x 300 and 650 um. As in r3, it follows the placement that each set of
views gives.

Not run or not checked
----------------------

Sign-off, the finishing stage, flat timing across the partitions, the fast corner's clock
arrivals and the rev B edits were not run. Home's pin fix lives only in this run's copy of its
floorplan script.
