Sign-off of both revisions from one commit (signoff-r11, commit 8556219)
=======================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` was started at 17:12 from a fresh clone of commit
``8556219`` with an empty build folder. It rebuilt every level and revision from synthesis to
GDS, with the same cell counts and flow figures as runs fdb_cache-r24, fdb_home-r27,
fdb_top-r24 and revb-r8, and ran the cache's and home's sign-offs side by side at four jobs each
from 17:27, then rev B's cache after the cache.

The partitions' runs took far longer than in signoff-r10 (cache 103 minutes, home 187 minutes,
of which two hours went to home's mutant check), with a CI trial of the flow and then the
project's own checks sharing the machine, so the remaining order was changed by hand to fit the
session. While home's run went on, the project's own checks except ``make ir-sum`` were run in
the same clone and build folder, by the same make targets that ``make signoff`` calls. Once
home's run had passed, at 20:34, the make was stopped, rev B's cache's run went on, and the
top's ``signoff run signoff/fdb_top.toml -j 8 --record`` was started beside it. That run was
killed by the kernel 13 minutes in, when rev B's cache's DRC held 33 GB, and had already failed
its electrical check (below). It was started again alone beside the rest of rev B's cache's run,
at 21:14. Rev B's top's run was not started, because it could not end within the session. Every
run read the same build folder and the same commit; no file of the clone changed other than the
sign-off record ``runs/signoff.csv`` that ``--record`` writes.

Verdicts
--------

==============  ======================================================  ================
Level           Verdict                                                 Setup / hold
==============  ======================================================  ================
fdb_cache       SIGNOFF PASS (28 passed)                                +15.4 / +8.1 ps
fdb_home        SIGNOFF PASS (28 passed)                                +11.5 / +5.8 ps
fdb_cache_revb  SIGNOFF PASS (29 passed, frozen included)               +1.6 / +8.1 ps
fdb_top         electrical FAIL; DRC, levels and goals not ended        slack passed
fdb_top_revb    not run                                                 
==============  ======================================================  ================

==============  =========  =====  ==============  ===========================================
Level           Power      IR     Mutants         Other
==============  =========  =====  ==============  ===========================================
fdb_cache       44.74 mW   1.22%  90%, 90%        63.3% utilization, die 42,862.5 um2
fdb_home        137.73 mW  0.69%  93.3%, 90%      62.5% utilization, die 116,923 um2
fdb_cache_revb  44.73 mW   1.22%  90%, 90%        frozen passes, 1.60% of the cells changed
==============  =========  =====  ==============  ===========================================

The top's electrical check failed in both of its runs, at every corner and in both modes:

::

  fail slew/func/SS: 2 pins over; worst port_scan_out_1051191/A 0.3898 ns (at most 0.32),
                     u_home/scan_out[25] 0.3898 ns (at most 0.32)

Home drives ``scan_out[25]``, the output of its ring_clk chain, through a BUFx5 at its pin, and
the top's wire from there to the port buffer at the south edge takes the slew to 390 ps. Home's
own run passed its electrical check with its 5 fF port load. The cause in the top's wire was not
looked into, and no fix was made. Of the top's second run, every other check that ended passed:
lock, size, structure, placement, design, equiv, crossings, grid, parasitics, slack (42 of 42
items), corners, bench, power, coverage, rtl, macros, gatesim, routing, exceptions, clocks,
constrained, sdc, ir, mutants and lvs. Its DRC was still running at 22:40, when it was stopped
so that the work could land, and its levels and goals checks had not run.

The project's own checks
------------------------

=====================  =======  ========================================================
Check                  Result   Figures
=====================  =======  ========================================================
check-floorplan        pass     66 of 66
check-targets          pass     36 of 36 (cache utilization 63.3%, home 62.5%)
scan-shift             pass     every chain of the cache, home and top
flat-timing            pass     setup +8.9 ps (SS func, inside home's shard 0), hold
                                +8.3 ps (FF); the host outputs +18.8 ps, the host
                                command inputs +19.9 ps; shift passes
flat-timing-revb       pass     setup +8.9 ps (SS func), hold +8.3 ps (FF); shift passes
clock-tree             FAIL     home's skew 64.6 ps (SS) and 67.0 ps (FF) against 60 ps;
                                the block's skew 122.9 ps (SS) against 120 ps; caches
                                40.2 ps; insertion at most 539.2 ps
sim-fourstate          pass     every control output known in 5,051 of 5,051 cycles
check-revb-budgets     pass     0 of 4 interfaces short of their budget
clock-compare          FAIL     clock trees unchanged at every level; disturbance 1.60%
                                (cache), 0% (home), 2.96% (top); fails on home's skew and
                                the block's, as rev A does
ir-sum                 not run  it reads the top's report, which the run did not write
=====================  =======  ========================================================

The clock-tree check reads the flow's own parasitics of the three levels together. Home's
latest sink is the clock pin of the SRAM ``u_home/g_shard[0].u_shard.g_bank[1].g_word[0]`` at
539.2 ps, and its earliest a register at 474.7 ps. The block's earliest sink is one of the top's
own registers, at 416.4 ps: the top balances its trunk against the partitions' trees as their
views give them (cache 276.9 ps, home 365.9 ps), and those end at home's latest registers, not at
its late SRAM pin. Both stand in ``signoff/pending``.

``runs/signoff.csv`` holds this run's rows for the cache, home and rev B's cache, and still those of
signoff-r10 for the two tops, since neither top's run wrote a record.

Not run: ``signoff run --release`` (the open items bar it) and ``make handoff``.
