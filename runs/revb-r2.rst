revb r2: rev B by ECO on the rev A top of the new outline
==========================================================

This run built rev B with ``make top-revb``, ``make top-revb-gds`` and ``make top-revb-views`` on
rev A's finished top fdb_top-r17, on cache r20 and home r21, and then ran ``signoff run
signoff/fdb_top_revb.toml --only lock,slack,electrical,placement,routing,frozen,lvs`` at three
cores (output ``build/signoff/fdb_top_revb-part``), ``make clock-compare`` and ``make
check-revb-budgets``. The partitions are not edited in rev B, so their rev B databases are
rev A's.

The ECO on the new top
----------------------

The top of fdb_top-r17 builds each host chain from six INVx13 cells, the cell above home and five
repeaters, the last beside the west pin. The ECO walked buffers only and stopped on the first
inverter::

    Error: eco.tcl, 107 eco_revb: host_repeater_5_host_cmd_tdata_0 (INVx13_ASAP7_75t_SL) on the
    chain of host_cmd_tdata[0] is no buffer

It now walks buffers and inverters, and puts each chain's outermost cell beside its east pin, as
rev A does at the west. The stage then reported::

    flow: revb: 1 added, 670 moved, 0 removed, 0 resized: 671 cells, 2.34% of 28690, 860 allowed

The added cell is one that repair put on a touched net. Setup after the stage is -40.3 ps in the
flow's timer, at the pipe inputs, and hold +10.1 ps.

Sign-off, partial
-----------------

==========  ========================================================================================
Check       Result
==========  ========================================================================================
lock        pass
placement   pass, 4 of 4 (the placement regions are dropped before the database is written)
frozen      pass, 4 of 4: ports, logic, clock tree and outline as in rev A
electrical  pass, 13 of 13: slew, capacitance, fanout and a buffer at every port
routing     pass, 6 of 6
lvs         pass, 7 of 7, no short
slack       fail, 41 of 42 items
==========  ========================================================================================

::

    FAIL  slack        41 of 42 items passed, 698 s
            fail setup/func/SS: -0.049279 ns (at least 0), pipe3_rsp_ready to u_cache3/pipe_rsp_ready;
                786 of 19817 endpoints miss, by 12.2 ns in all

At 55% the pipe inputs leave the top 3% of the period, because the caches close their pipe ports
at 58%. On the worst path the top's share is a hold cell that rev A's repair put on the net from
the port to its port buffer (37.1 ps) and the port buffer driving the cache pin after it
(57.4 ps). Meeting 55% needs either the cache's pipe ports closed at about 62%, which is a cache
ECO under rev B's rules that has not been made, or the hold cells taken off the port nets with the
cache's hold budget at its pipe inputs shown to cover them. Neither was done in this session.
Rev A meets its 40% at the same ports.

The budget check passes, with every pipe port at 523.6 ps (55%), host ports at 476 ps and ring
ports at 1,800 ps::

    budgets: PASS, 0 of 4 interfaces short of their budget

Clock tree and disturbance
--------------------------

``make clock-compare`` finds every clock buffer, inverter and gate of the three levels with the
same name, master, place and sinks in both revisions (713, 1,768 and 1,420 cells and ports of
top, home and cache), and a disturbance of 671 of 28,690 standard cells at the top (2.34%) and
none in the partitions. Insertion at the slow corner is within 2.7 ps of rev A's at every scope.
The comparison fails on one item at each corner, home's skew of 60.4 ps (60.2 ps at the fast
corner) against 60 ps, which rev A has too (pending row ``clock-tree``).

Not run
-------

The rest of rev B's sign-off (design, bench, coverage, mutants, power, ir, drc and the other
checks) was not run on this database. The host streams were not timed separately in rev B; they
have the same length of chain as rev A's and the same shortfall is expected.
