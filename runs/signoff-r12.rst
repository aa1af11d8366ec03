Sign-off of both revisions from one commit, first part (signoff-r12, commit 3a11706)
===================================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` was started at 00:01 from a fresh clone of commit
``3a11706`` with an empty build folder. It rebuilt every level and revision from synthesis to GDS
by 00:18, with the same cell counts and flow figures as runs fdb_cache-r24, fdb_home-r28,
fdb_top-r25 and revb-r9 (runs/skew-r1.rst). The cache's and home's sign-offs then ran side by side
at four jobs each, and rev B's cache's after the cache's. The machine's memory peaked at 44.6 GB
used of 47 GB with the two partitions' runs, so nothing else ran beside them.

The three partition runs passed. The top's run, which starts after them, could not end within the
session, so the make was stopped at 04:09, a few seconds into that run. Each passed run left its
commit beside its report, and a ``make signoff`` started again in the same clone and build keeps
those three and runs the tops and the project's own checks. No file of the clone changed other
than ``runs/signoff.csv``, which ``--record`` writes.

Verdicts
--------

==============  =========================================  ===============  ============
Level           Verdict                                    Setup / hold     Run time
==============  =========================================  ===============  ============
fdb_cache       SIGNOFF PASS (28 passed)                   +15.4 / +8.1 ps  115 minutes
fdb_home        SIGNOFF PASS (28 passed)                   +9.8 / +7.1 ps   188 minutes
fdb_cache_revb  SIGNOFF PASS (29 passed, frozen included)  +1.6 / +8.1 ps   115 minutes
fdb_top         not run (stopped as it started)
fdb_top_revb    not run
==============  =========================================  ===============  ============

==============  =========  =====  ==============  ===========================================
Level           Power      IR     Mutants         Other
==============  =========  =====  ==============  ===========================================
fdb_cache       44.74 mW   1.22%  90%, 90%        63.3% utilization, die 42,862.5 um2
fdb_home        137.68 mW  0.69%  93.3%, 90%      62.5% utilization, die 116,923 um2
fdb_cache_revb  44.73 mW   1.22%  90%, 90%        frozen: 0 changes to ports, logic and clock
                                                  tree; 1.60% of the cells changed
==============  =========  =====  ==============  ===========================================

The cache's and rev B's cache's figures equal those of signoff-r11, since their layouts are the
same. Home's layout differs in its SRAM clock feeds and one repaired scan output net. The
mutants that survived are those of signoff-r11 (runs/mutants-r5.rst).

The top before its sign-off
---------------------------

The top's sign-off has not run on this commit. On the same layout, built in the working build
from the same files, ``signoff run signoff/fdb_top.toml --only electrical`` passed 13 of 13
items (the run is therefore no sign-off), where signoff-r11 failed the check at home's
``scan_out[25]``. The project's own checks were run on that working build too, not in this
clone: clock tree, flat timing of both revisions, rev B's budgets and rev B's clock comparison
pass (runs/skew-r1.rst). After the partitions' runs, scan shift (every chain of the three
levels), the four-state check (every control output known in 5,051 cycles), the floorplan check
(66 of 66) and the targets check (36 of 36) passed on that build as well. ``make ir-sum`` did not
run, since it reads the top's sign-off report.
