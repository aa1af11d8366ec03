Whole sign-off run of the cache on the final testbench (signoff-r2)
===================================================================

The cache's run of signoff-r1 was open on its mutant score alone (24 of 30). The testbench then
gained cases aimed at the survivors (commits 76b946f and ef98300), and a mutant check on commit
ef98300 (run mut-cache-r2) caught 26 of 30 with the control draw passing. The cache's pending
row was removed (commit 9370be7), and ``signoff run signoff/fdb_cache.toml --record`` was run
again in full on the same cache r15 database, alone at six cores, in 49 minutes.

::

    PASS  slack        42 of 42 items passed, 788 s
    PASS  ir           2 of 2 items passed, 2282 s
    PASS  drc          3 of 3 items passed, 2619 s
    PASS  mutants      2 of 2 items passed, 2901 s
    SIGNOFF PASS fdb_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals signoff-r1's (the database and constraints are the same), so
``runs/signoff.csv`` is unchanged. The four survivors of the main draw are the miss CAM's
tag-compare bit 28, a learned flag of the result queue, a seen-bit address of the table and the
install's offset step; runs/signoff-r1.rst says why they matter little.

The top's run of signoff-r1 read the cache's earlier, open report. Home's run still fails
(signoff-r1), so the cache is the only level that is signed off.
