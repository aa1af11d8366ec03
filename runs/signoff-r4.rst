Whole sign-off runs of rev B's cache and top, and of rev A's top (signoff-r4)
============================================================================

The databases are rev A's cache r20, home r21 and top r18, rebuilt from the committed flow of
commit ``7eac6a6`` with the same cells and slack as before (the finished databases and GDS came
out with the same checksums), and rev B's cache and top of run revb-r3 (commit ``8968281``).
``signoff run signoff/NAME.toml --record`` ran from the working tree at ``/work/main``, not as one
``make signoff`` of a clean checkout.

==============  ==================  ===================================================  =========
Level           Verdict             Failed, open or not finished                         Time
==============  ==================  ===================================================  =========
fdb_cache_revb  SIGNOFF PASS        none (29 passed)                                     65 min
fdb_top_revb    not finished        slack open at two host ends; sdc failed on a stale   killed at
                                    configuration entry; drc, levels and goals ended     94 min
                                    by the out-of-memory killer, and pass alone
fdb_top         SIGNOFF FAIL        slack open at the host streams; levels failed on a   68 min
                                    stale open row, and passes alone without it
==============  ==================  ===================================================  =========

Memory
------

A top-level run holds 13 to 15 GB in its main process, and its proofs and simulations add up to
15 GB more. Twice in this round a second run beside a top-level run ended the top-level run by
the kernel's out-of-memory killer: rev A's top after 20 minutes, when the cache's rev B run and
three timing sessions of the flow were started beside it, and rev B's top after 94 minutes, when
rev A's top was started again. The log of a killed run ends without a verdict, and no
``report.json`` is written.

The cache of rev B
------------------

The cache's rev B (revb-r3) passes every check, the frozen check included::

    PASS  frozen       6 of 6 items passed, 308 s
    PASS  slack        42 of 42 items passed, 1251 s
    PASS  drc          3 of 3 items passed, 3492 s
    PASS  mutants      2 of 2 items passed, 3911 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS fdb_cache_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +6.2 ps and hold +11.4 ps, power 42.99 mW, and the IR drop 1.28% on VDD. The frozen check
reads the ports, logic, clock tree, pins, pin order and outline unchanged against rev A's
finished cache, with 635 cells added and 767 removed, so the goal on cells added and moved
reads 0.84% against 3%. The mutant check caught 26 of 30 and 15 of 20 of the control draw, as in
rev A; the run used the bench as it stood before the survivors' cases below.

The top of rev B
----------------

Rev B's top on the cache's rev B passed 27 checks before it was killed. Its slack check fails
only at the host streams, and every pipe input now meets 55%, the closest being
``pipe3_rsp_ready`` at +0.7 ps::

    OPEN  slack        41 of 42 items passed, 755 s
            fail setup/func/SS: -0.033517 ns (at least 0), host_ntf_tready to u_home/host_ntf_tready;
                2 of 19817 endpoints miss, by 0.04332 ns in all

The other end is ``host_cmd_tdata[4]`` at -9.8 ps. Signoff-r3 had read 329 ends on the same top
with rev A's caches. The sdc check failed on the scan ports::

    FAIL  sdc          19 of 21 items passed, 1390 s
            fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 107 more: [0, 0.2856] ns
                against the mean clock arrival at SS (min at most 0, max at least 0.3808)

Rev B's configuration still held the scan ports to 40% in functional mode, where rev A's
configuration and both revisions' constraints use 30%. Commit ``afa0ab7`` corrects the entry,
and a run of the sdc check alone then passes (``--only sdc``, 21 of 21). Frozen (4 of 4), lvs,
electrical, ir (0.92% on VDD), power and mutants (26 of 30, 14 of 20 in the control draw) passed.
The power check counts the top's own cells at 6.92 mW beside each partition at its own run's
figure, which gives 316.3 mW; the run printed no total before it was killed. The three checks that the run had not finished then ran on their own after rev A's top, each
with its own output folder::

    PASS  levels       2 of 2 items passed, 6 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1759 s
            note: 258428 markers lie in 15 rules that stock blocks break too, and are not judged

The goals ran with the bench, size, placement and frozen checks that give their figures (all
passing, the bench with the survivors' cases); cells added and moved read 2.37% against 3%. So
every check of rev B's top has passed in a run, apart from the host stream slack, but not in one
whole run.

The top of rev A
----------------

Rev A's top ran again in full with the survivors' bench cases, after its first run of this round
had been killed. Every check but two passed, DRC included::

    OPEN  slack        40 of 42 items passed, 555 s
            fail setup/func/SS: -0.037253 ns (at least 0), host_cmd_tdata[44] to u_home/host_cmd_tdata[44];
                4 of 19817 endpoints miss, by 0.08046 ns in all
            fail output_setup/func/SS: -0.001837 ns (at least 0), u_home/host_ntf_tdata[50] to host_ntf_tdata[50];
                1 of 293 endpoints miss, by 0.001837 ns in all
    PASS  mutants      2 of 2 items passed, 2767 s
    PASS  drc          3 of 3 items passed, 4066 s
            note: 258703 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  levels       2 of 3 items passed, 0 s
            fail pending/*: nothing fails under the pending row fdb_top:levels: remove the row
    SIGNOFF FAIL fdb_top (not signed off): 27 passed; failed: levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passed both of its items, on the partitions' passing runs of signoff-r3, and
failed only on the open row that had waited for it. The row was removed, and the check alone then
passes (``--only levels``, 2 of 2). The slack misses are those of signoff-r3 and the open rows
``fdb_top:slack:setup/func/SS`` and ``fdb_top:slack:output_setup/func/SS``: the other failing
ends are ``host_ntf_tready`` (-34.2 ps), ``host_cmd_tdata[63]`` (-8.2 ps) and
``host_cmd_tdata[43]`` (-0.7 ps). Hold is +9.4 ps, power 316.3 mW and the IR drop 0.92% on VDD and
0.90% on VSS. The mutant check caught 26 of 30 and 16 of 20 of the control draw, two more than
in signoff-r3. The survivors are home's p6 kind bit in the flush compare, bit 1 of a round-robin
increment in the invalidate network, home's host command ready stuck at 1 and a clock gate's
test_mode stuck at 0; in the control draw a result queue constant and compare in the cache, the
miss CAM's attach_held reset and home's sweep age term.

The survivors' bench cases
--------------------------

After these runs the bench gained cases that catch eight survivors of rev A's cache and home
(commit ``3e99cb2``): cache mutants 0, 19, 24, 91 and 93 and home mutants 25, 110 and 111, each
seen to fail on a copy of the RTL with that one change and to pass on the RTL. Four more are
argued equivalent: cache 18 (a lane answered by a fill is already marked learned), cache 105 (the
extra capture of a read's low half lands in a cycle no reader uses), home 15 (a fill queue row
is never the valid head while it is written) and home 92 (the sweep issues no insert). Cache 109
and 111 and home 93 and 102 remain: the first two change only latency under contention or need
an invalidation in one particular cycle, home 93 needs a rule for aging while notifications are
held, and no case reached the fourth slot of home's write buffer for 102. The bench then runs
2.6% more cycles, and its bench and coverage checks pass at every level (``--only bench,coverage``
at cache, home and top). The cache's, home's and rev B's mutant checks above ran before these
cases and were not run again; the figures above are theirs.

A local run of CI on commit ``a6a4c4c`` (run ci-r1, below) ran the mutant checks of the cache and
home with the new cases, at the same draw:

=========  ===============  ===============  ===================================================
Level      All (signoff-r3) All (ci-r1)      Survivors in ci-r1
=========  ===============  ===============  ===================================================
fdb_cache  26 of 30         28 of 30         4, 18; control 93, 105, 109, 111 (16 of 20)
fdb_home   27 of 30         28 of 30         15, 23; control 92, 93, 102 (17 of 20)
=========  ===============  ===============  ===================================================

Cache mutant 4 (a queue conversion condition stuck at 1), which signoff-r3 caught, now survives,
so one of the changed runs no longer reaches it; cache control mutant 93 survives although the
learn run's case failed on the hand-made copy of it, so the copy and the check's mutant differ.
Home mutant 23 (bit 11 of the sweep's flush pointer reset value) has no case. These three have
no catching test yet.

CI (ci-r1)
----------

``.ci/run`` ran on a fresh clone of commit ``a6a4c4c`` in a folder of its own, with ``HOME``
unset, on this machine with nothing else running. Every step passed, the cache's early check on
the placement DEF included, in 29 minutes 58 seconds of wall time (1,798 s)::

    ci: early-fdb_cache passed in 561 s
    ci: function-fdb_top passed in 1796 s
    ci: failed steps: none
    14 passed, 0 failed

The top's function checks, lock to mutants at four cores, are the longest step and set the total,
2 seconds inside the specification's aim of 30 minutes. The top's mutant check caught 26 of 30
and 16 of 20, as in its whole run above. The step times that the script prints count from the
moment each step is waited for, not from its own start.
