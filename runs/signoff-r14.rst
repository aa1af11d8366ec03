Sign-off of both revisions from one commit (signoff-r14, commit af31853)
=========================================================================

Commit ``af31853`` takes rev B's cache request inputs at the 62% that its sign-off
configuration holds (run revb-r15). A fresh clone of that commit with an empty build folder ran
``make -j2 signoff SIGNOFF_FLAGS=--record``, which rebuilt every level and revision from
synthesis to GDS with the same flow figures as fdb_cache-r28, fdb_home-r28, fdb_top-r37 and
revb-r15, and then ran the partitions' sign-offs two at a time at four jobs. Once the three
partitions had passed, the make was stopped as it started the top, and rev B's top ran first at
ten jobs (``make -o signoff-run-top signoff-run-top_revb``), since rev B's top is the level that
reads the changed cache views; ``make -j2 signoff`` then went on in the same clone and build,
keeping every run that had passed on the commit.

===============  ============================  =================  ===========
Level            Verdict                       Setup / hold       Run time
===============  ============================  =================  ===========
fdb_cache        SIGNOFF PASS (28 passed)      +4.0 / +9.7 ps     47 minutes
fdb_home         SIGNOFF PASS (28 passed)      +9.8 / +7.1 ps     73 minutes
fdb_cache_revb   SIGNOFF PASS (29 passed)      +3.4 / +9.7 ps     51 minutes
fdb_top_revb     SIGNOFF PASS (30 passed)      +14.8 / +11.2 ps   38 minutes
fdb_top          SIGNOFF PASS (29 passed)      +9.9 / +10.7 ps    39 minutes
===============  ============================  =================  ===========

Other figures:

===============  ==========  ===============  ========================  ==========================
Level            Power       Static IR drop   Mutants (all, control)    Rev B cells added or moved
===============  ==========  ===============  ========================  ==========================
fdb_cache        44.66 mW    1.36% (9.5 mV)   93.3%, 90%
fdb_home         137.69 mW   0.69% (4.9 mV)   93.3%, 90%
fdb_cache_revb   44.63 mW    1.32% (9.2 mV)   93.3%, 90%                0.62%
fdb_top_revb     323.29 mW   0.92% (6.4 mV)   86.7%, 80%                2.59%
fdb_top          323.39 mW   0.92% (6.4 mV)   86.7%, 80%
===============  ==========  ===============  ========================  ==========================

Rev B's cache passes its constraint check (``sdc``, 21 of 21 items) with the request inputs at
62%. The last column is sign-off's share of cells added or moved; ``make clock-compare``, which
counts removed and resized cells as well, gives 1.50% for the cache and 2.59% for the top.

The project's own checks then ran in the same clone and build, as the last step of
``make signoff``, and all passed: ``make check-floorplan`` (66 of 66), ``make check-targets``
(36 of 36), ``make scan-shift`` (every chain of the three levels), ``make flat-timing`` (rev A:
slow func setup +0.2 ps, fast func hold +7.2 ps, shift passes), ``make flat-timing-revb`` (rev B:
+10.5 ps and +7.2 ps, shift passes), ``make clock-tree``, ``make sim-fourstate`` (every control
output known in 5,051 of 5,051 clk cycles), ``make ir-sum`` (2.28% on VDD and 2.20% on VSS along
the top and a cache, at most 3%), ``make check-revb-budgets`` and ``make clock-compare``. The make
ended with no failed run or check. ``signoff run --release`` was not run.
