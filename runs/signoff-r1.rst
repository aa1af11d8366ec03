Whole sign-off runs of rev A (signoff-r1)
=========================================

``signoff run signoff/NAME.toml --record`` was run in full at each level, in both modes (func and
shift) and at the slow, typical and fast corners, on the databases of cache r15, home r15 and
top r13. Cache r15 and home r15 are r14 of fdb_final-r2 with the slew repair of the route stage
(commit ff92cbb), which mended one delay cell at the cache and four nets at home. The partitions
ran from the working tree with the constraints and RTL of commit c5bfaee, side by side at five
cores each, and the top from a clean checkout of commit c722b6b at eight cores. A first cache run
beside them was ended by the kernel's out-of-memory killer and was run again alone.

==========  ============  ==========================================================  ==========
Level       Verdict       Failed or open                                              Time
==========  ============  ==========================================================  ==========
fdb_cache   OPEN          mutants (24 of 30)                                          80 min
fdb_home    FAIL          slack (hold, shift, FF), exceptions; mutants open (25/30)   104 min
fdb_top     see below
==========  ============  ==========================================================  ==========

The cache passed 26 checks and home 24, among them bench, coverage, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, parasitics,
corners, electrical, clocks, sdc and constrained. The cache's slack passed 42 of 42 items.

Figures
-------

==========================  ==============  ==============
Figure                      fdb_cache       fdb_home
==========================  ==============  ==============
Setup slack, func SS        +1.9 ps         +7.6 ps
Hold slack, worst           +2.1 ps (FF)    -6.1 ps (shift, FF)
Clock latency, skew (SS)    337 ps, 39 ps   364 ps, 47 ps
Placed cells                82,884          115,780
Utilization                 63.2%           63.0%
Power                       65.9 mW         243.0 mW
of it in SRAMs              47.8 mW         230.3 mW
Static IR drop              1.41% (9.9 mV)  0.71% (4.9 mV)
Wire length                 923 mm          1,481 mm
==========================  ==============  ==============

The SRAM power comes from the SRAMs' own Liberty (about 6 mW each), twice the specification's
assumption of 3 mW per 64x256 or 256x128 and 2 mW per 256x64, so the drop is on the safe side.
Both partitions stay within their 2.0% share of the 3% per rail. The top's share follows below.

Home's misses
-------------

::

    FAIL  slack        41 of 42 items passed, 1752 s
            fail hold/shift/FF: -0.006086 ns (at least 0), req_data[35] to g_shard[0].u_shard.in_request[35]$_DFF_P_/D;
                11 of 52128 endpoints miss, by 0.0267 ns in all
    FAIL  exceptions   2 of 3 items passed, 5554 s
            fail paths: 8 of 26 exceptions match no path in any mode: set_max_delay at
                constraints/fdb_home.shift.sdc:98, set_false_path at constraints/fdb_home.shift.sdc:100, ...

The hold miss is in shift mode only. The scan flops keep their D hold check while they shift, and
the shift constraints count no minimum delay at the request and ready pins, where the functional
ones count 20 ps of the top's clock to output (functional hold at FF passes with +8.8 ps). The
fix, the same 20 ps in shift mode, was committed (3fbf6d1) and taken back (c5bfaee), because
home's run had been made before it and the top's run reads home's report. It needs a new whole
run of home and then of the top.

The eight exceptions that match nothing are the crossing and reset exceptions of home's shift
constraints. The cache's shift constraints carry the same eight, written the same way, and match.
The cause was not found in this session.

Mutants
-------

The cache caught 24 of 30 and home 25 of 30 (one proved equivalent), with the control-logic
draws passing at both. The survivors are listed in each run's mutants.csv and in
``signoff/pending``; several change only results that the interface leaves free, such as which
way an install evicts or whether two source lookups merge. The top's mutant check on commit
76b946f caught 22 of 30, and 14 of 20 in control logic.

The testbench gained cases after these runs started (commits 76b946f and ef98300), so the
partitions' runs read the bench of about commit 76b946f, and the top's the bench of ef98300.
