Whole sign-off runs on top r19 and rev B's revb-r4 (signoff-r5)
================================================================

The top was rebuilt as fdb_top-r19 with host regions as tall as the host wires need on M6
(commit ``3c275ba``, runs/host-streams-r2.rst), and rev B's ECO was made again on it as revb-r4.
The cache (r20), home (r21) and rev B's cache (revb-r3) are unchanged: rebuilt from the commits
of this round, their GDS files keep the checksums of signoff-r3 and signoff-r4. Each run below is
``signoff run signoff/NAME.toml -j 8 --record`` (the cache and rev B's cache at ``-j 4``, home at ``-j 6``) from the working
tree at commit ``88a4ce9``, whose flow, constraints, bench and configurations are those of every
later commit of this round.

==============  ==========================================  ======================================  =======
Level           Verdict                                     Failed or not finished                  Time
==============  ==========================================  ======================================  =======
fdb_top         SIGNOFF FAIL, every check of its own        power, ir and levels found no run of    59 min
                passing                                     the cache to read, and pass alone
fdb_top_revb    SIGNOFF FAIL, every check of its own        power, ir and levels found no run of    63 min
                passing                                     rev B's cache to read, and pass alone
fdb_cache       SIGNOFF PASS (28 checks)                    none                                    56 min
fdb_home        SIGNOFF PASS (28 checks)                    none                                    62 min
fdb_cache_revb  SIGNOFF PASS (29 checks)                    none                                    54 min
==============  ==========================================  ======================================  =======

The top of rev A
----------------

Every check that judges the top itself passed, slack included, which the host streams had failed
in signoff-r3 and signoff-r4::

    PASS  slack        42 of 42 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 2258 s
    PASS  drc          3 of 3 items passed, 3541 s
            note: 256962 markers lie in 15 rules that stock blocks break too, and are not judged
    ERROR power        0 of 1 items passed, 857 s
            error run: macro.report: there is no file build/signoff/fdb_cache/report.json
    SIGNOFF FAIL fdb_top (not signed off): 26 passed; failed: power, ir, levels

The worst setup end is ``host_ntf_tdata[0]`` at +8.8 ps and the next ``host_ntf_tready`` at
+12.9 ps, at the slow corner in functional mode, which is what the trial timing of t6 gave on the
same database. Hold is +7.9 ps at the fast corner. The mutant check caught 26 of 30 and 16 of 20
with the bench of commit ``c1f6e53``: the survivors are 1, 20, 26 and 29 and control 91, 93, 102
and 107, which runs/mutants-r2.rst discusses.

Power, IR drop and levels read each partition's own sign-off run. The working tree had none: a
dry run of ``make signoff`` (``make -n``) early in this round still ran the recipe, since the line
that held the runs also called make for the project checks, and started three partition runs into
the working tree's output folders. That emptied the folders of signoff-r3 and signoff-r4, and none
of the three runs finished: the kernel ended the cache's, and the other two were stopped. The
recipe now keeps the runs and the checks on lines of their own (commit ``1b3257a``). The cache's
run was started again beside the top's, with its out-of-memory score raised so that the kernel
would end it first, and its folder held no report until it finished.

The top of rev B
----------------

Rev B's top on revb-r4 passes every check of its own, the frozen check and the goal on cells added
and moved included, and fails power, IR and levels for the same reason as rev A's::

    PASS  slack        42 of 42 items passed, 127 s
    PASS  frozen       4 of 4 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 1516 s
    PASS  mutants      2 of 2 items passed, 2554 s
    PASS  drc          3 of 3 items passed, 3763 s
            note: 256617 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL fdb_top_revb (not signed off): 27 passed; failed: power, ir, levels

Setup is +6.6 ps at home's ``host_ntf_tready`` pin and +15.1 ps at ``pipe3_rsp_ready``, the
closest pipe input at rev B's 55%, and hold +7.8 ps. Cells added and moved come to 2.42% of the
top's standard cells. The mutant check caught 26 of 30 and 16 of 20, with the same survivors as
rev A's top.

The cache of rev A
------------------

The cache's run, with the bench of commit ``c1f6e53``, gives SIGNOFF PASS on the same database as
signoff-r3::

    PASS  drc          3 of 3 items passed, 2823 s
    PASS  mutants      2 of 2 items passed, 3187 s
    SIGNOFF PASS fdb_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +1.8 ps, hold +11.4 ps, power 42.84 mW and the IR drop 1.28%. The mutant check caught 29
of 30 and 18 of 20; the survivors are 18 and control 105 and 111 (runs/mutants-r2.rst).

Clean checkouts
---------------

Two runs of ``make signoff`` from a clean checkout were started in this round, on commits
``b7733db`` and ``3c275ba``, with the partitions' runs side by side. Both rebuilt every level and
revision in about eight minutes to GDS files with the same checksums as the working tree's, and
neither finished: three partition runs side by side, at four and then at five cores each, ran out
of the machine's 47 GB, and the kernel ended the cache's runs (and in the second also rev B's
cache's) within minutes of their start. Home's run in the second checkout had passed 25 checks
with none failing after 60 minutes, when it was stopped to give the machine to the top's runs.
The first checkout was also stopped once the host stream fix was found. ``make signoff`` now runs
every sign-off alone at eight cores (commit ``6d5c617``).

Partitions run again
--------------------

Home's run (``-j 3``) and rev B's cache's run (``-j 4``) were started beside rev B's top's run, with
their out-of-memory scores raised, to give the tops' power, IR and levels checks the partitions'
runs that they read. The kernel ended home's run after five minutes, and it was started again at
``-j 6`` once rev B's top had finished. Rev B's cache gives SIGNOFF PASS in 54 minutes::

    PASS  frozen       6 of 6 items passed, 245 s
    PASS  drc          3 of 3 items passed, 2842 s
    PASS  mutants      2 of 2 items passed, 3192 s
    SIGNOFF PASS fdb_cache_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +6.2 ps, hold +11.4 ps, power 42.81 mW and the IR drop 1.28%; cells added and moved come
to 0.84%, and the mutant check caught 29 of 30 and 18 of 20. Home gives SIGNOFF PASS in 62 minutes at ``-j 6``::

    PASS  drc          3 of 3 items passed, 3490 s
    SIGNOFF PASS fdb_home: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +1.6 ps, hold +6.1 ps, power 137.15 mW and the IR drop 0.70%, and the mutant check caught
28 of 30 and 17 of 20 (survivors 15 and 23, control 92, 93 and 102).

The tops' power, IR and levels checks
-------------------------------------

Once the three partition runs had ended, the tops' three failed checks ran again on them, each
revision with an output folder of its own (``signoff run signoff/NAME.toml --only
power,ir,levels -j 6 --out ...``)::

    fdb_top        PASS  power  4 of 4    PASS  ir  2 of 2    PASS  levels  2 of 2    power_mw=315.64
    fdb_top_revb   PASS  power  4 of 4    PASS  ir  2 of 2    PASS  levels  2 of 2    power_mw=315.53

The top's IR drop is 0.92% on VDD and 0.90% on VSS in both revisions, and ``scripts/ir_sum.py``
on these reports gives 2.20% and 2.09% along the top and a cache for each revision. Every check of
every level of both revisions has so passed in this round, but each top in two runs, not one.

Project checks
--------------

On cache r20, home r21 and top r19 (and revb-r4 where rev B is compared), from the working tree:
``make check-floorplan`` (66 of 66), ``make check-targets`` (36 of 36), ``make check-revb-budgets``,
``make flat-timing`` (setup +4.3 ps at SS in functional mode, hold +6.2 ps at FF, shift passes),
``make scan-shift``, ``make sim-fourstate`` and the IR sum pass. ``make clock-tree`` fails only on
home's skew, 60.4 ps at SS and 60.3 ps at FF against 60 ps, and ``make clock-compare`` fails only on
the same skew in both revisions, with no clock cell changed and rev B's top disturbed by 2.42%.


The top of rev A in one whole run
---------------------------------

Once the partitions' runs of the round were on disk, the top of rev A was run again in full,
alone on the machine: ``signoff run signoff/fdb_top.toml -j 10 --record`` on r19 from commit
``6b6be6b``. It ended in SIGNOFF PASS after about 46 minutes, every check passing, power, IR drop
and levels on the partitions' runs of this round among them. Its figures equal the two runs'
above (setup +8.8 ps, hold +7.9 ps, 26 of 30 and 16 of 20 mutants caught) and it recorded the
power, 315.64 mW, in runs/signoff.csv. The machine was shut down before its log and report were
copied into this record, and they were lost with the build folder; the figures above are the ones
that ``--record`` wrote and the run's last line. Rev B's top has no single whole passing run from
this round.
