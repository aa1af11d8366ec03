revb r1: rev B by ECO on rev A's routed top
============================================

This run built rev B with ``make top-revb`` and ``make top-revb-gds`` on the routed databases of
rev A that went through the whole sign-off runs (cache r15, home r15, top r13), and then ran
``signoff run signoff/fdb_top_revb.toml --only lock,slack,electrical,placement,routing,frozen,goals``,
``make clock-compare``, ``make clock-compare-bad`` and ``make check-revb-budgets`` at four threads.
The partitions are not edited in rev B, so their rev B databases are rev A's.

The ECO
-------

The stage reads the top's finished database, moves the 134 host pins to the east edge in rev A's
order and pitch (132.06 to 157.60 um, inside both the strip and the middle third of the edge), and
moves every repeater between a pin and its hub buffer east of the hub, at even steps as in rev A.
No cell is added or removed, and the clock tree is not touched. The first trials left the
notification outputs far short, because the chains were routed last and took M2 and jogs where
the east strip's M4 and M6 were taken. The figures are the flow's own timer at the slow corner on
extracted wires, with rev B's constraints.

=====================================================================  ==============  ==========
Trial                                                                  Nets routed     Setup WNS
=====================================================================  ==============  ==========
Rev A's database with rev B's constraints (start)                      none            -5.4 ps
Chains alone, ranked by rev A's extracted wires                        670             -91.7 ps
The same without the host nets' double-width rule                      670             -87.0 ps
Chains and the strip's nets east of the hubs, ranked by rev A's wires  3,619           -28.2 ps
Chains alone, ranked by estimated wires                                670             -47.2 ps
Chains and strip nets, estimated wires, one more repeater on 119       3,738           -6.8 ps
chains whose east run is the longer
Chains and strip nets, ranked by estimated wires (kept)                3,619           +5.8 ps
=====================================================================  ==============  ==========

Repair did not help on these wires. The stock repair, held to the cells on touched nets, sized
hub and repeater buffers down from BUFx12f to BUFx6f and went from -6.8 to -10.9 ps. Splitting the
slowest stage of each late chain went from -6.8 to -44.0 ps in three rounds, because a stage of
about 45 um is mostly the buffer's own delay. The stage now repairs only the cells that it moved or
added, never sizes one down, and had nothing to repair in the kept run::

    flow: revb: after the edits: setup 5.8 ps, hold 7.7 ps on extracted wires, 0 ends on touched nets within the margins
    flow: revb: the clock tree's 706 cells kept their masters and places
    flow: revb: 0 added, 536 moved, 0 removed, 0 resized: 536 cells, 1.71% of 31359, 940 allowed

The pipe paths need no edit at 55%. Their worst end in the top had 64.5 ps of setup on rev A's
database with rev B's constraints, since each pipe pin drops straight to its cache, which closes
its own pipe ports at 55%.

Disturbance
-----------

A cell counts as added or removed by its name, moved if its place or orientation changed, and
resized if its master changed. The share counts every changed cell once against the level's
standard cells in rev A, which are all cells but fill, decap, taps and macros.

=========  ==============  =====  =====  =======  =======  ======  =====
Level      Standard cells  Added  Moved  Removed  Resized  Share   Limit
=========  ==============  =====  =====  =======  =======  ======  =====
fdb_cache  82,884          0      0      0        0        0.00%   3%
fdb_home   115,780         0      0      0        0        0.00%   3%
fdb_top    31,359          0      536    0        0        1.71%   3%
=========  ==============  =====  =====  =======  =======  ======  =====

Sign-off's frozen check gives the same figures for the top (cells_added 0, cells_moved 536,
cells_removed 0, cells_resized 0) and 3,933 rerouted nets, and the goal on cells added and moved
reads 1.71% against 3%.

Sign-off
--------

The first run (r1) read a database that still held the hub and clock trunk regions, and its
placement check stopped with ``vector::_M_range_check: __n (which is 866) >= this->size() (which is
137)``, the tool fault of rev A. The ECO now drops every placement region after its edits, and the
second run (r2) on that database, whose DEF differs from r1's only in the regions, gives:

===========  ======  ==========================================================================
Check        Result  Figures
===========  ======  ==========================================================================
lock         pass    the three locked limits files are unchanged
placement    pass    check_placement clean, every cell within 12.42 um of a tap
frozen       pass    ports, logic, clock_tree and outline unchanged
slack        pass    42 of 42, setup +26.7 ps (func SS), hold +7.4 ps (FF); rev A had +27.7 and +7.5
routing      pass    0 router violations
electrical   FAIL    2 pins over the 320 ps slew limit (wire13405/A 488 ps and u_home/scan_out[25]
                     487 ps at SS), and 1,101 ports without a buffer, as in rev A
goals        error   eco_added_moved_pct 1.71 (at most 3) and die_area_um2 356,535 pass; the two
                     bench goals have no figure, since bench was not run
===========  ======  ==========================================================================

The electrical misses are rev A's. Neither net was edited, and the rebuilt rev A with port buffers
is expected to clear both.

Pipe budgets
------------

Rev B's configuration adds a 55% entry for the pipe ports in functional mode, but the locked 40%
entry comes first and binds there. A copy of rev B's functional constraints with the pipes at 45%
passed sign-off's sdc check under rev B's configuration (21 of 21 items). In shift mode rev B's own
55% entry is the first that matches and binds. ``make check-revb-budgets`` therefore holds the
functional constraints to the specification's budgets, and passes: 1,040 pipe ports at 523.6 ps,
134 host ports at 476.0 ps and 20 ring ports at 1,800 ps of -max, with every -min at 0.

Clock tree
----------

``make clock-compare`` found all 708 clock buffers, gates and ports of the top, 1,645 of home and
1,200 of the cache in rev B with the same master, place, orientation and sinks as in rev A.
Insertion and skew come from flat timing of the whole block on each revision's netlists and
parasitics, with the constraints' 5% derate.

==========  ======  ===================  ==================  ===================  ==================
Clock       Scope   Insertion, SS, A     Insertion, SS, B    Skew SS, A and B     Skew FF, A and B
==========  ======  ===================  ==================  ===================  ==================
clk         block   457.9 to 550.9 ps    460.7 to 551.5 ps   93.0 and 90.8 ps     75.2 and 74.7 ps
clk         caches  492.6 to 542.6 ps    the same            47.6 and 47.6 ps     35.0 and 35.0 ps
clk         home    496.7 to 550.9 ps    497.3 to 551.5 ps   54.2 and 54.2 ps     49.1 and 49.1 ps
ring_clk    block   505.0 to 562.9 ps    502.5 to 560.3 ps   57.9 and 57.8 ps     35.2 and 35.1 ps
==========  ======  ===================  ==================  ===================  ==================

Every figure meets the specification's limits in both revisions. The clock cells are frozen, but
the router rewired 58 of the top's 708 clock nets in the east strip while it routed the strip's
signal nets again, and the insertion moved by up to 2.9 ps. ``make clock-compare-bad`` shows the
comparison failing on rev B with one trunk buffer moved one site (``clock_trunk_down moved from
476280 369360 R0 to 476334 369360 R0``) and with every 25th cell outside the clock tree moved one
row (1,378 of 31,359 cells, 4.39%), and the budget check failing on the pipes at 40%.

Not run
-------

Sign-off's design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc (apart from the 45%
trial), constrained, exceptions, rebuilt, levels, faults and record checks were not run on rev B,
nor were flat setup and hold timing. The DRC markers along the host wires and the LVS shorts of
rev A's top are therefore not known for rev B. The whole run was made on the r13 top, not on the
rebuilt rev A.
