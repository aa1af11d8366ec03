Home's shift-mode hold and shift exceptions (home-shift r1)
===========================================================

Home's whole sign-off run of signoff-r1 failed on two items of its shift mode. This run finds
their causes and checks the result with ``signoff run signoff/fdb_home.toml --only slack`` and
``--only exceptions``, each alone at four cores, on the same home r15 database (its synthesized
netlist, finished DEF and GDS), from a committed tree on the branch of this work.

The report lines of signoff-r1 were::

    FAIL  slack        41 of 42 items passed, 1752 s
            fail hold/shift/FF: -0.006086 ns (at least 0), req_data[35] to g_shard[0].u_shard.in_request[35]$_DFF_P_/D;
                11 of 52128 endpoints miss, by 0.0267 ns in all
    FAIL  exceptions   2 of 3 items passed, 5554 s
            fail paths: 8 of 26 exceptions match no path in any mode: set_max_delay at
                constraints/fdb_home.shift.sdc:98, set_false_path at constraints/fdb_home.shift.sdc:100, ...

Shift-mode hold
---------------

The scan flops at the request pins keep their D hold check while they shift, and the shift
constraints counted no minimum input delay at the request and ready pins. The functional
constraints count 20 ps there, because the top drives these pins from its destination registers,
and the ready pins from its source registers through a flop and an AND. Those registers and
gates are the same in shift mode. Every top register is an ``SDFHx1_ASAP7_75t_R``, whose clock
to QN takes at least 33.3 ps at the fast corner in the kit's Liberty (31.7 ps with the 5% early
derate), ahead of the inverter behind it, so 20 ps also holds in shift mode. The shift
constraints now count the same 20 ps at ``req_valid``, ``req_data`` (except the eight unloaded
key bits, which count from the clock alone as in functional mode), ``fill_ready`` and
``inv_ready``.

Shift exceptions
----------------

The constraints were not at fault. The whole run of signoff-r1 read home's shift constraints
from a working tree that was edited while it ran. Its shift-mode timing sessions started at
00:47 and 01:01 and read the file as it was committed, with the eight exceptions at lines 98,
100, 102, 104, 110, 112, 114 and 116, and a minimum input delay of 0 at the request pins. The
exceptions check's own session started at 01:13, after the shift-mode hold fix had been written
into the file (two more lines above the exceptions), and read the eight exceptions at lines 100
to 118. The timing sessions' records (``timing/shift/*/sta.tsv``) name lines 98 to 116, while
the check's own record (``timing/shift/SS/audit.tsv``) names lines 100 to 118, and its copy of
the constraints holds 20 ps of minimum input delay at the request and ready pins where the
timing sessions' copies hold 0. The check therefore counted 26 exceptions where the files hold
18, and found no path for the eight line numbers that only the timing sessions had seen. Its
own record shows every one of the eight exceptions matching, as in functional mode:

==========================================  ===============  ====================
Exception                                   Shift endpoints  Functional endpoints
==========================================  ===============  ====================
ring_clk to the ring-to-core crossing pins  31, 31           31, 31
clk to the core-to-ring crossing pins       131, 131         131, 131
from ``rst_n``                              12, 12           12, 12
from ``ring_rst_n``                         2, 2             2, 2
==========================================  ===============  ====================

The cache's run read a file that did not change, and so matched. The same query in OpenROAD, on
home r15's routed netlist with the shift constraints at the fast corner and without parasitics,
finds 31, 131, 12 and 2 endpoints for the four filters. Home has every one of these paths, so all
eight exceptions stay, with their reasons. The fix is to run sign-off from a committed tree that
nothing edits until the run ends. Note that the record of the whole sign-off runs of rev A
(signoff-r1) says that home's run used the constraints of commit c5bfaee, which is true of its
timing sessions but not of its exceptions check.

Results
-------

==========================================  ======================  =====================
Item                                        signoff-r1              This run
==========================================  ======================  =====================
hold/shift/FF                               -6.1 ps, 11 ends fail   +8.8 ps
worst request input, hold at FF in shift    -6.1 ps (req_data[35])  +13.9 ps
hold/shift/TT                               +7.5 ps                 +16.2 ps
other 40 slack items                        pass                    pass, each unchanged
exceptions, paths                           8 of 26 match nothing   0 of 18 match nothing
exceptions, reasons and blankets            pass                    pass
exceptions and excepted endpoints           18, 704                 18, 704
==========================================  ======================  =====================

The worst shift-mode hold at the fast corner is now an SRAM write-data input, the same path and
figure as in functional mode. The slack run fails only on the pending row of the hold miss,
which has been removed. The exceptions run took 78 minutes and reports::

    FAIL  exceptions   3 of 4 items passed, 4688 s
            fail pending/*: nothing fails under the pending row fdb_home:exceptions: remove the row
    figures: exceptions=18 excepted_endpoints=704 max_delays_ns=14.952

Its only failure is the pending row of the unmatched exceptions, which has also been removed.
In its own record the eight shift exceptions, now at lines 102 to 120, match the same 31, 131, 12
and 2 endpoints as before.

Not run
-------

Neither a whole sign-off run of home nor one of the top was made, so home's report for the
top's ``levels`` check still is that of signoff-r1, and a new whole run of home and then of the
top is needed. The hand-off views were not built again, so their copy of home's shift constraints
is the old one. The layout flow and home's views read only the functional constraints, and flat
timing takes from home's shift constraints only the crossing pins, which did not change, so the
database and flat_timing-r3 stand. A run of the ``sdc`` and ``constrained`` checks, which the new
minimum input delays also reach, was ended by the kernel's out-of-memory killer after 60 minutes
while other runs held most of the memory, and was not repeated. The new delays of 20 ps lie within
the port budgets' minimum of 2.2% of the period in either mode.
