Sign-off of both revisions on the mended RTL (signoff-r10, commits 21fd023 and 09ddc64)
=======================================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` was started from a fresh clone of commit
``21fd023`` with an empty build folder. It rebuilt every level and revision from synthesis to
GDS, with the same cell counts and flow figures as runs fdb_cache-r22, fdb_home-r23, fdb_top-r21
and revb-r6, and ran the cache's and home's sign-offs side by side at four jobs each and rev B's
cache after the cache. The log's first line is 23:11.

Meanwhile ``signoff run --only slack`` on the top of the same commit, built in another folder,
failed at both revisions (rev A -10.0 ps at the notification outputs, rev B -8.1 ps at
``host_ntf_tready``). The top's host chains were changed and laid out again (commit
``f13481d``, run fdb_top-r22 and rev B's ECO revb-r7, runs/host-chains-r1.rst). The run was
stopped when the old top's sign-off began, at 01:01, after the three partitions' runs had ended.
The clone was then brought to commit ``09ddc64``, whose changes since ``21fd023`` touch only the
top's flow, the pending list and the run table. Make rebuilt the top and rev B's top from
synthesis, and left every partition stage as it was, since their inputs were unchanged. The
top's and rev B's top's ``signoff run -j 10 --record`` and the project's own checks followed, by
hand, in the order that ``make signoff`` uses.

Verdicts
--------

==============  =======  =================================================  ================
Level           Commit   Verdict                                            Setup / hold
==============  =======  =================================================  ================
fdb_cache       21fd023  SIGNOFF PASS (28 passed)                           +5.3 / +12.1 ps
fdb_home        21fd023  SIGNOFF PASS (28 passed)                           +0.8 / +8.7 ps
fdb_cache_revb  21fd023  SIGNOFF PASS (29 passed)                           +5.3 / +12.1 ps
fdb_top         09ddc64  SIGNOFF PASS (29 passed, levels included)          +7.9 / +11.5 ps
fdb_top_revb    09ddc64  SIGNOFF PASS (30 passed, frozen included)          +15.6 / +11.4 ps
==============  =======  =================================================  ================

==============  =========  =====  ==============  ===========================================
Level           Power      IR     Mutants         Other
==============  =========  =====  ==============  ===========================================
fdb_cache       43.44 mW   1.06%  90%, 90%        62.1% utilization
fdb_home        137.51 mW  0.69%  93.3%, 80%      62.9% utilization, die 116,364 um2
fdb_cache_revb  43.43 mW   1.06%  90%, 90%        frozen passes, 0.60% of the cells changed
fdb_top         318.44 mW  0.92%  86.7%, 75%      die 365,148 um2
fdb_top_revb    318.41 mW  0.92%  86.7%, 75%      2.81% of the cells changed
==============  =========  =====  ==============  ===========================================

Power and IR are estimates, since the SRAM views are typical only. DRC passed with no marker
outside the rules that stock blocks break too, on the windows that the deck drew, and LVS passed
at every level.

Mutant survivors
----------------

The cache kept mutants 15, 19 and 20 and control mutants 105 and 111, home kept mutants 15 and
25 and control mutants 93, 94, 97 and 103, and the top and rev B's top kept mutants 1, 21, 26 and 29
and control mutants 91 and 94. Bench cases added after this run (commit ``f7a629e``, runs/mutants-r3.rst)
catch cache 15, cache control 111 and home control 94, and home control 97 in two of four
shards; no sign-off has run with them.

Own checks
----------

The project's own checks ran on the same build folder after the tops' runs (from 02:59).

=====================  =======  ========================================================
Check                  Result   Figures
=====================  =======  ========================================================
check-floorplan        pass     66 of 66
check-targets          pass     36 of 36
scan-shift             pass     every chain of the cache, home and top
flat-timing            FAIL     setup -3.4 ps (SS func, ``host_cmd_tdata[40]`` into home),
                                hold +8.9 ps (FF); shift passes
flat-timing-revb       FAIL     setup -1.8 ps (SS func, ``host_ntf_tready`` into home),
                                hold +8.9 ps (FF); shift passes
clock-tree             FAIL     home's skew 74.1 ps (SS) and 67.4 ps (FF) against 60 ps;
                                the block's 111.8 ps and insertion up to 590.1 ps met
sim-fourstate          pass     every control output known in 5,051 of 5,051 cycles
ir-sum                 pass     1.97% on VDD and 1.86% on VSS along the top and a cache
check-revb-budgets     pass     0 of 4 interfaces short of their budget
clock-compare          FAIL     clock trees unchanged at every level; disturbance 1.28%
                                (cache) and 2.81% (top); fails on home's skew alone
=====================  =======  ========================================================

The four failures stand in ``signoff/pending`` with these figures. Flat timing captures on
home's own registers, whose clocks spread over 74 ps, while sign-off reads home's views at its
pins and met the same inputs by 8.5 ps (rev A) and 25.9 ps (rev B's ``host_ntf_tready``).
