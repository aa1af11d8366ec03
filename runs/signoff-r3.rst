Whole sign-off runs on cache r20, home r21 and top r18, with rev B (signoff-r3)
===============================================================================

The machine had lost its builds, so the levels were rebuilt from the committed flow of commit
``c894590`` (``make build/fdb_cache/final.gds`` and the partitions' views, then the top, rev B
and their views, at eight threads). They came out as before: cache r20 with 75,183 cells at
+0.1 / +12.0 ps in the flow, home r21 with 107,497 cells at +0.5 / +3.2 ps, top r18 with 28,308
cells at -17.4 / +9.8 ps, and rev B with 670 cells moved (2.37%) at -15.7 / +9.8 ps.

``signoff run signoff/NAME.toml --record`` then ran in full at each level from the working tree
at ``/work/main``, level by level, not as one ``make signoff`` from a clean checkout. The
partitions ran two at a time at four jobs each. A sign-off run takes 8 to 13 GB of memory and
home's proofs up to 10 GB more, so three runs side by side, or two with the flat timing check,
exhaust the machine's 47 GB: the kernel's out-of-memory killer ended the top's run twice that
way, once in an earlier session and once in this one (the top's run given the higher score so
that a partition's run survives). The top and rev B therefore ran after the partitions.

==========  ==================  =====================================================  ==========
Level       Verdict             Failed, open or not finished                           Time
==========  ==================  =====================================================  ==========
fdb_cache   SIGNOFF PASS        none (28 passed)                                       71 min
fdb_home    SIGNOFF PASS        none (28 passed), on its second run                    111 min
fdb_top     not finished        slack failed; mutants failed on a stale open row;      over 120
                                drc, ir, power, levels and goals still running         min
rev B       not finished        slack open; ended by the out-of-memory killer after    24 min
                                16 checks had passed
==========  ==================  =====================================================  ==========

The cache
---------

The cache's first whole run of this round, on the earlier build of the same databases, which
the machine's restart removed, failed only its sdc check: it read a minimum input delay above
zero at the scan inputs, outside the configuration's allowed 0 to 60%. (That run's log was lost
with the build, so its lines are not quoted here.) The cache's constraints count a scan input's
earliest change 30 ps after the mean clock arrival (the top's port buffer, band repeater and
167 um of wire at the fast corner), and home's 15 ps. Commit ``f8ca938`` gave the two
configurations that minimum (3.2% and 1.6% of the period), with the derivation beside it.
Its run on this rebuild, with the corrected configuration, passed in 71 minutes::

    PASS  slack        42 of 42 items passed, 1695 s
    PASS  sdc          21 of 21 items passed, 2918 s
    PASS  ir           2 of 2 items passed, 3557 s
    PASS  drc          3 of 3 items passed, 3783 s
    PASS  mutants      2 of 2 items passed, 4268 s
    SIGNOFF PASS fdb_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant check caught 26 of 30 (86.7%, 85% needed) and 15 of 20 of the control draw (75%,
70% needed, 3 more proved equivalent). The survivors have no catching test yet: the miss CAM's
tag-compare bit 28 stuck at 0, bit 1 of a result queue beat's learned flag stuck at 1, bit 1 of
the seen-bit address of the table, and bit 0 of the install's offset step; in the control draw a
lane-match term, bit 2 of a slot's way, a lane's read-done constant and two result queue
constants.

Home
----

Home's first run on this rebuild failed one check::

    FAIL  mutants      2 of 3 items passed, 6908 s
            fail pending/*: nothing fails under the pending row fdb_home:mutants: remove the row
    SIGNOFF FAIL fdb_home (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the bench cases written for the survivors of signoff-r1, home's mutant score now meets its
limit, and the open row that said it did not had become wrong. The row was removed (commit
``30cdc4e``) and home ran again in full, in 111 minutes::

    PASS  slack        42 of 42 items passed, 2027 s
    PASS  sdc          21 of 21 items passed, 5320 s
    PASS  exceptions   3 of 3 items passed, 5319 s
    PASS  mutants      2 of 2 items passed, 6690 s
    SIGNOFF PASS fdb_home: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant check caught 27 of 30 (90%, one more proved equivalent) and 15 of 20 of the control
draw (75%, two more proved equivalent). The survivors have no catching test yet: the clock of one
write buffer data entry's gate inverted at a fill queue gate, bit 11 of the sweep's flush pointer
reset value, and host admission's room term stuck at 1; in the control draw two terms of the
sweep's admission, the write buffer's drain term, a ring node count address and bit 1 of the
expire queue's write pointer. The shift-mode hold and the eight unmatched shift exceptions of
signoff-r1 are gone (runs/home-shift-r1.rst).

The top
-------

The top's run on fdb_top-r18 ran three times. The first was ended by the out-of-memory killer
beside home's second run and the flat timing check, the second beside home's proofs; the third,
started when home had reached its last checks, at three jobs, had passed 22 checks and failed one when
this record was written, with power, ir, drc, mutants, levels and goals still running::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 1217 s
    FAIL  slack        40 of 42 items passed, 1223 s
            fail output_setup/func/SS: -0.001837 ns (at least 0), u_home/host_ntf_tdata[50] to host_ntf_tdata[50]; 1 of 293 endpoints miss, by 0.001837 ns in all
            fail setup/func/SS: -0.037253 ns (at least 0), host_cmd_tdata[44] to u_home/host_cmd_tdata[44]; 4 of 19817 endpoints miss, by 0.08046 ns in all [open: ...]
    PASS  routing      6 of 6 items passed, 1592 s
    PASS  lvs          7 of 7 items passed, 1747 s
    PASS  exceptions   3 of 3 items passed, 2680 s
    PASS  sdc          21 of 21 items passed, 2683 s
    PASS  gatesim      20 of 20 items passed, 2688 s

with size, structure, placement, design, grid, crossings, parasitics, macros, corners, rtl,
bench, coverage, clocks and constrained passing too. The electrical check now passes: every port
has its buffer beside the pin, and the slew misses at home's scan output are gone. LVS passes, so the
27 shorts of signoff-r1 over the partitions' edges (runs/top-lvs-r1.rst) are gone. The placement check passes on the top's database as written for sign-off.

To have the top's IR figure before the whole run ends, its ir check ran alone on the same
database (``signoff run signoff/fdb_top.toml --only ir --out build/signoff/ir-top``)::

    PASS  ir           2 of 2 items passed, 589 s
            note: static, with ideal supplies: VDD over its 101 pin shapes on M7; VSS over its 101 pin shapes on M7

Its power check ran alone the same way (``--only power --out build/signoff/power-top``)::

    PASS  power        4 of 4 items passed, 214 s
            note: each fdb_cache counts with the 43.01 mW of its own run
            note: each fdb_home counts with the 137.4 mW of its own run
    figures: power_mw=316.37

The whole run's mutant check then ended::

    FAIL  mutants      2 of 3 items passed, 6866 s
            fail pending/*: nothing fails under the pending row fdb_top:mutants: remove the row

It caught 26 of 30 (86.7%) and 14 of 20 of the control draw (70%), so both limits are met with
the bench cases written since signoff-r1, and the row was removed. The survivors have no
catching test yet: home's p6 kind bit 0 in the flush compare, bit 1 of a round-robin pointer's
increment in the invalidate network, home's host command ready stuck at 1, and a clock gate's
test_mode stuck at 0; in the control draw a result queue constant, the miss CAM's attach_held
reset, the sweep's age and expire terms, the queue's answer ring compare and a flush compare.

The IR check reads 0.92% (6.42 mV) on VDD and 0.90% on VSS, at u_home, within the top's 1.0%, where
signoff-r1 read 8.36% on r13. ``make ir-sum`` on the three reports then passes.

The whole run was stopped at the end of the session, after 145 minutes, in its DRC check with
about 562 of its 735 windows done and its levels and goals checks not reached, so it wrote no
report and no figures to runs/signoff.csv. The top's DRC on r18 is therefore not known.

Both setup misses are the host streams of runs/host-streams-r1.rst. Sign-off counts the host
budget from the mean clock arrival at the top's port registers. The worst input,
``host_cmd_tdata[44]``, takes 342 ps from the pin to home's pin through six INVx13 stages, one of
whose legs alone takes 87.5 ps, against 267 ps for ``host_ntf_tready``, and home's view needs
256 ps behind its pin. The notification output ``host_ntf_tdata[50]`` leaves home's pin 496 ps
after the clock edge at home and takes 303 ps to the die's pin. The flow's timer read -17.4 ps
on the same database. The open row fdb_top:slack:setup/func/SS now gives these figures, and
fdb_top:slack:output_setup/func/SS is new. Hold is +9.4 ps at the fast corner.


Rev B
-----

Rev B's configuration ran on the rev B database of fdb_top-r18 beside the top's run. Its
first try was stopped at its start to leave the memory to home's second run. Its second,
started when home had finished, was ended by the out-of-memory killer after about 24 minutes,
beside the top's mutant and DRC checks, and there was no time left in the session for a third. Its checks
that had finished by then::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 841 s
    OPEN  slack        41 of 42 items passed, 845 s
            fail setup/func/SS: -0.033517 ns (at least 0), host_ntf_tready to u_home/host_ntf_tready; 329 of 19817 endpoints miss, by 1.485 ns in all
    PASS  corners      11 of 11 items passed, 848 s
    PASS  grid         7 of 7 items passed, 871 s
    PASS  rtl          6 of 6 items passed, 1166 s
    PASS  power        4 of 4 items passed, 1213 s
    PASS  macros       11 of 11 items passed, 1260 s

with size, placement, structure, design, parasitics, crossings and bench passing too. The frozen
check passed: the logic, the clock tree and the outline are rev A's. Of the 329 failing ends, two
are the host streams (host_ntf_tready -33.5 ps, host_cmd_tdata[4] -9.8 ps) and 327 are request
inputs of the four pipes, which miss 55% by up to 10.0 ps (pipe3_req_vlan[7]), pipes 2 and 3 by
about 9 to 10 ps and pipes 0 and 1 by about 2 to 5 ps. The worst path::

    0.5236    1.0283 v input external delay
    0.0127    1.0409 v pipe3_req_vlan[7] (in)
    0.0319    1.0728 v port_pipe3_req_vlan_71018/Y (BUFx4_ASAP7_75t_SL)
    0.0004    1.0733 v u_cache3/pipe_req_vlan[7] (fdb_cache)
    ...
    0.0130    1.0981 ^ u_cache3/clk (fdb_cache)
   -0.0300    1.0681   clock uncertainty
   -0.0048    1.0633   library setup time
   -0.0100   slack (VIOLATED)

At 55% the top keeps 3% of the period between its pipe pin and the cache's pin, because the
cache closes its pipe ports at 58%; the input wire and the port buffer take 45 ps. The flow's own
timer gave every rev B pipe input at least 11.7 ps on the same database (runs/pipe-inputs-r1.rst),
so the two timers differ by about 21.7 ps at these ends, and that difference has not been traced
yet. Rev B therefore misses its pipe budget in sign-off, which the table of the README and the
open item fdb_top_revb:slack:setup/func/SS now say. The fix that the numbers point to is a cache
ECO that closes the pipe inputs at about 62%, which has not been made.

Figures
-------

==========================  ==============  ==============
Figure                      fdb_cache       fdb_home
==========================  ==============  ==============
Setup slack, func SS        +1.8 ps         +1.6 ps
Hold slack, worst (FF)      +11.4 ps        +6.1 ps
Clock latency, skew (SS)    333 ps, 51 ps   396 ps, 39 ps
Placed cells                75,183          107,497
Utilization                 62.1%           62.7%
Power                       43.0 mW         137.4 mW
of it in the clock          4.9 mW          5.7 mW
Static IR drop, worse rail  1.28% (9.0 mV)  0.70% (4.9 mV)
Wire length                 1,037 mm        1,437 mm
DRC markers judged          0               0
Mutants (main, control)     26/30, 15/20    27/30, 15/20
==========================  ==============  ==============

The power now counts each SRAM at its typical Liberty figure plus the locked allowance (0.2 mW
for a 64x256 or 256x128, none for a 256x64), so home's power fell from 243.0 mW in signoff-r1 to
137.4 mW and the cache's from 65.9 to 43.0 mW. ``--record`` wrote both partitions' figures to
runs/signoff.csv. The top's rows there are still signoff-r1's, because its run had not finished.

Project checks on the same databases
------------------------------------

Run from ``/work/main`` after the rebuild, while the sign-off runs went on:

====================  ================================================================================
Check                 Result
====================  ================================================================================
check-targets         36 passed, 0 failed (die 3.04 to 1, block SLVT 8.6%)
check-floorplan       66 passed, 0 failed
check-legal           every level legal, no region dropped
check-legal-bad       the overlap fails the check, as it must
scan-shift            every chain of the three levels passes
sim-fourstate         BENCH PASS
flat-timing           FAIL: slow func setup -43.2 ps at 78 ends (host_cmd_tdata[44], host_ntf_tready);
                      slow shift, fast func (hold +6.2 ps) and fast shift pass
clock-tree            FAIL: home's skew 60.4 ps (slow) against 60 ps, at one SRAM clock pin; the block's
                      91.5 ps and insertion 482.1 to 573.6 ps pass
check-targets-bad     0 cases missed, after its IR cases were made to expect the figures of the report
                      they read (they had missed 3 cases on the text of signoff-r1's figures)
clock-compare         0 differences in the clock trees of the three levels; disturbance 2.37% at the
                      top; FAIL only on home's skew, 60.4 ps in both revisions
clock-compare-bad     0 cases missed
check-revb-budgets    PASS, 0 of 4 interfaces short of their budget
ir-sum                pass: 2.20% on VDD and 2.09% on VSS along the top and a cache, at most 3%, reading
                      the partitions' whole runs and a run of the top's ir check alone on r18
====================  ================================================================================
