revb r3: a cache ECO for rev B's pipe inputs
=============================================

In signoff-r3, rev B's top on fdb_top-r18 missed the 55% pipe budget at 327 request inputs of
the four pipes, by up to 10.0 ps at ``pipe3_req_vlan[7]``, where the flow's timer had given
them positive slack. This run found the cause of the miss inside the caches, added a rev B ECO of
the cache (``make cache-revb``), and built rev B's top on it.

Cause
-----

Each pipe request input of the cache runs from its pin through an input buffer to one input
register (``input_vlan``, ``input_da``, ``input_sa`` and so on). In rev A's routed cache
(fdb_cache-r20) every one of the 234 request inputs also passes three or four hold buffers, 797 in
all, which take about 0.25 ns at the slow corner. At the fast corner these paths keep far more
hold slack than the 6 ps margin that repair aims at, in the flow's timer and in sign-off alike
(``pipe_req_sa[46]`` to ``input_sa[46]``)::

    flow, fdb_cache-r20 on its extracted wires, fast corner       47.2 ps  slack (MET)
    sign-off parasitics of signoff-r3, FF                         56.5 ps  slack (MET)

The buffers were stacked ahead of routing. In the route stage the hold buffers on failing setup
paths were taken off, and hold repair on extracted wires put some back; the route log shows the
pipe inputs at -52.6 ps of hold after the removal (``input_sa[90]``), and 141 buffers inserted.
With rev A's 58% these paths still met setup, so the excess stayed. The top's rev B sees it
through the cache's timing view, whose setup arc at a pipe pin includes the buffers.

Fix
---

``flow/fdb_cache/eco_revb.tcl`` walks each pipe request input from its pin through buffers and
removes every hold buffer on the way. The ECO stage (``flow/lib/eco.tcl``) then routes the
touched nets again and repairs hold on extracted wires on those nets alone, with every other cell
held. Rev B's cache constraints close the request inputs at 62% of the period, and
``pipe_rsp_ready`` and the pipe outputs at rev A's 58%. The top's rev B reads the cache's rev B
views (``flow/fdb_top/setup.tcl``), and rev B's sign-off takes the cache's rev B GDS, views and
report (``signoff/fdb_top_revb.toml``). Home is unchanged.

::

    flow: revb: 797 hold buffers on 234 pipe request inputs
    flow: revb: after the edits: setup 5.2 ps, hold -53.4 ps on extracted wires, 231 ends on touched nets within the margins
    flow: revb: after repair: setup 5.2 ps, hold 12.0 ps on extracted wires, 0 ends on touched nets within the margins
    flow: revb: the clock tree's 1418 cells kept their masters and places
    flow: revb: 635 added, 0 moved, 767 removed, 0 resized: 1402 cells, 1.86% of 75183, 2255 allowed

Thirty of the 797 buffers could not be removed (RSZ-0097), and their inputs met 62% with them.
A first try that also closed ``pipe_rsp_ready`` at 62% left -28.3 ps on its path into the
result queue's control logic, which has no hold buffer to take off; that input meets 55% at the
top with rev A's cache, so it stays at 58%.

===============================================  ===============  ===============
Figure                                           Rev A            Rev B
===============================================  ===============  ===============
Cache setup arc at ``pipe_req_vlan[7]``, slow    -21.1 to +2.4 ps -69.4 to -45.9 ps
view (over the input slew table)
Top, ``pipe3_req_vlan[7]`` in the flow           +0.3 ps          +59.3 ps
Cache cells changed by the ECO                   none             1,402 (1.86%)
Cache setup / hold in the flow                   +0.1 / +12.0 ps  +5.3 / +12.0 ps
===============================================  ===============  ===============

The top's rev B ECO on the new views moved 670 cells and resized 7 of them (2.37%), and ends at
-15.7 ps of setup in the flow, at the host notification outputs only.

The two timers
--------------

The flow's timer and sign-off differ at the top by about 10 ps at these inputs. Sign-off counts
each input's external delay from the clock pin of the top's register nearest the mean clock
arrival, and every one of the top's 8,934 register clock pins arrives 5.3 to 10.6 ps later in
sign-off (mean 8.2 ps) than in the flow's timer at the slow corner. Read into a flow session in
place of the flow's own parasitics, sign-off's SS parasitics give the same mean (470.06 against
470.08 ps) and -9.1 ps at ``pipe3_req_vlan[7]`` against sign-off's -10.0 ps. The difference is
therefore in the extraction of the same layout: over the same 30,420 nets, sign-off's file holds
7.1% less capacitance and 1.3% more resistance. The cut layers' resistances are not the cause,
since the flow's database already carries the kit's values for V1 to V8. The rest was not traced.

Sign-off
--------

Sign-off figures of the cache's and the top's rev B are in runs/signoff-r4.rst.
