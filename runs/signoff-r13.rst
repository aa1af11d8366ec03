Sign-off of both revisions from one commit, first part (signoff-r13, commit 5a56556)
===================================================================================

A fresh clone of commit ``5a56556`` with an empty build folder rebuilt every level and revision
from synthesis to GDS (``make -j2`` of the GDS and view targets that ``make signoff`` needs), with
the same cell counts and flow figures as runs fdb_cache-r28, fdb_home-r28, fdb_top-r37 and
revb-r14: cache +4.9 / +10.0 ps, home +6.6 / +7.2 ps, top +11.0 / +11.9 ps after the finishing
stage's chain repair, which made the same six tries and kept the same four. The cache's sign-off
then ran alone at six jobs, through the Makefile's ``signoff-run-cache`` rule with ``--record``,
so that it leaves its commit beside its report. The session could not hold the other four runs,
so they were not started. ``make signoff`` started again in the same clone and build keeps the
cache's run and goes on with the rest and the project's own checks.

===============  ============================  ===============  ===========
Level            Verdict                       Setup / hold     Run time
===============  ============================  ===============  ===========
fdb_cache        SIGNOFF PASS (28 passed)      +4.0 / +9.7 ps   75 minutes
fdb_home         not run
fdb_cache_revb   not run
fdb_top          not run
fdb_top_revb     not run
===============  ============================  ===============  ===========

The cache's other figures: 44.66 mW, static IR drop 1.36% (9.5 mV), mutants 93.3% (28 of 30)
and 90% of the control mutants (18 of 20), die 43,537.5 um², cells and macros over the core
61.9%. Its survivors are the cache's 19 and 21 of all mutants and 105 of the control mutants.

Trial runs of the checks in the working build, on the same layout
------------------------------------------------------------------

These ran with ``--only`` on the main checkout's build, whose files have the same content, and
are no sign-off. ``signoff run signoff/fdb_top.toml --only timing,electrical,goals,levels``
passed every timing and electrical check, setup +9.9 ps and hold +10.7 ps, and stopped at levels
and goals for want of the partitions' reports and the other checks' figures, which a partial run
does not make. ``signoff run signoff/fdb_top_revb.toml --only timing,electrical`` passed, setup
+6.7 ps and hold +11.2 ps.
