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
fdb_top     FAIL          placement (tool), electrical, slack (stale row), ir, drc,   86 min
                          lvs; mutants (22/30) and levels open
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

The top's run
-------------

The top ran on the partitions' views and GDS, from a clean checkout, so that its testbench was
the committed one. It passed size, structure, design, grid, parasitics, corners, equiv,
crossings, bench, macros, power, routing, gatesim, exceptions, clocks, constrained, sdc, coverage
(9 of 9), rtl and goals (8,000 packets per kcycle, 7 cycles). Its mutant check caught 22 of 30,
with the control-logic draw passing, and levels is open because home's run failed. The top's
power is 512.7 mW, counting each cache at 65.9 mW and home at 243 mW from their own runs.

::

    ERROR placement    3 of 4 items passed, 41 s
            error legal: check_placement gave no verdict
    FAIL  electrical   6 of 13 items passed, 145 s
            fail slew/func/SS: 2 pins over; worst wire13405/A 0.4867 ns (at most 0.32), u_home/scan_out[25] 0.4855 ns
            fail port_buffers: 1101 ports meet logic with no buffer or pad between: pipe0_req_da[0], ...
    FAIL  slack        42 of 43 items passed, 147 s
            fail pending/setup/func/SS: nothing fails under the pending row fdb_top:slack:setup/func/SS: remove the row
    FAIL  ir           0 of 2 items passed, 1293 s
            fail drop/VDD: 8.3563 % (at most 1), 58.5 mV at u_home (474.903, 68.937)
    FAIL  lvs          6 of 7 items passed, 1850 s
            fail shorts: 27 shorts: host_hub_host_ntf_tdata_52597 to ring_out_data[5], net13406 to scan_in[105], ...
    FAIL  drc          3 of 6 items passed, 5035 s
            fail rule/M6.AUX.3: 51 of 'M6 may not bend' at (360.04, 130.85) in fdb_top, ...
            fail rule/M6.S.1: 204 of 'Min. vertical spacing between M6 : 32nm' at (363.76, 130.88) in fdb_top, ...
            fail rule/V5.S.1-2-3: 6 of 'Min. spacing between V5 : 33nm' at (725.56, 130.88) in fdb_top, ...

- **placement**: OpenROAD's ``check_placement`` stops with ``vector::_M_range_check: __n (which is
  866) >= this->size() (which is 137)`` on the top's database, which holds six placement regions.
  On a copy with the regions dropped it passes, and the router's own check passes on the
  database as it is. This is listed as a fault of the installed tool, and ``make check-legal``
  (which drops the regions first) stands in; it passes at every level and fails on a cache copy
  with one flop moved onto an inverter (``make check-legal-bad``).
- **slack**: every timing item passes on the partitions' views; the only failure is a pending
  row for a setup miss that the flow's timer shows (-5.4 ps) and sign-off does not. The row has
  been removed.
- **electrical**: the long wire from home's ``scan_out[25]`` to the top's port misses the slew
  limit, and 1,101 ports (pipe, scan and test) meet partition pins directly. A trial with port
  buffers placed them in the strip, up to 240 um from their pins, at -206 ps of setup, and was
  not kept.
- **ir**: 8.36% on VDD and 8.12% on VSS at the middle of home, against the top's 1.0% share,
  because home's 243 mW comes through the top's grid from the pin shapes at the die's edges.
- **lvs**: 27 shorts in the merged GDS, which the top's routing check on the LEF views does not
  see. They were not located in this session.
- **drc**: 261 markers in three rules that stock blocks do not break, all in the strip at
  y 130.9 um, along the host nets' double-width wires. The routing check notes that nets with a
  non-default rule were held to the LEF's spacing, not to that rule's.

``make ir-sum`` on the three reports adds the drops along the top and each partition: 9.64% on
VDD and 9.53% on VSS along the top and a cache, against 3% per rail. These misses stand in
``signoff/pending``.

Project checks on the same databases
------------------------------------

The project's own checks ran on cache r15, home r15 and top r13 beside the sign-off runs:

==========================  ==========================================================================
Check                       Result
==========================  ==========================================================================
``make scan-shift``         every chain passes: 20 (longest 908 flops), 26 (922) and 116 (993)
``make flat-timing``        setup -1.9 ps at SS in func (2 ends), hold +2.0 ps at FF (flat_timing-r3)
``make clock-tree``         every limit met (flat_timing-r3)
``make check-targets``      35 pass, die ratio 2.53 to 1 fails
``make check-legal``        every level legal with its regions dropped
``make check-floorplan``    66 of 66 pass
``make sim-fourstate``      every control output known in 5,051 of 5,051 clk cycles
``make ir-sum``             fails: 9.64% on VDD and 9.53% on VSS along the top and a cache
==========================  ==========================================================================
