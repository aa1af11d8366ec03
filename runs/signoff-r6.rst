Clean-checkout make signoff on commit bd09cd8 (signoff-r6, release-r3)
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit ``bd09cd8`` with an
empty build folder. It rebuilt every level and revision from the committed files and ran the five
sign-offs one at a time at ``-j 8``: the cache, home, rev B's cache, the top and rev B's top. The
log's first line is 11:25; the session's end stopped the run during rev B's top, so the project's
own checks that follow the runs were not reached by it.

==============  =====================================================================  =======
Level           Verdict (log lines)                                                    Time
==============  =====================================================================  =======
fdb_cache       SIGNOFF PASS fdb_cache: 28 passed                                      45 min
fdb_home        SIGNOFF FAIL: 24 passed; failed: clocks, sdc, constrained, exceptions  87 min
fdb_cache_revb  SIGNOFF PASS fdb_cache_revb: 29 passed                                 51 min
fdb_top         SIGNOFF FAIL: 28 passed; failed: levels                                107 min
fdb_top_revb    not finished: 21 checks passed when the session ended                  -
==============  =====================================================================  =======

Home's four failed checks did not fail on a figure: the command's timing run of functional mode
at the slow corner had not finished after 60 minutes, and the command counts that as an error::

    ERROR sdc          0 of 1 items passed, 5240 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out); see .../signoff/fdb_home/timing/func/SS/audit.log

Every other check of home passed, slack, DRC, LVS and mutants among them (28 of 30 and 17 of 20,
the same survivors as signoff-r5). In signoff-r5 the same timing run ended well within its
time-out at ``-j 6``. While it ran here, a flow of home at four threads and three timing probes
ran beside it on the machine's other cores (the trial below); whether that load or the build
caused the time-out was not established. The top passed every check of its own, power and IR
drop included, and failed levels only because home's report says FAIL::

    FAIL  levels       1 of 2 items passed, 0 s
            fail fdb_home: build/signoff/fdb_home/report.json says FAIL
    SIGNOFF FAIL fdb_top (not signed off): 28 passed; failed: levels

The run's changes to runs/signoff.csv were not taken over: they dropped four of home's figures.

Trial: home's skew at its cause
-------------------------------

Home's skew (60.26 ps at SS inside home on r21, 60.4 ps in flat timing) is set by shard 0's SRAM
clock pins. The expanded clock path of the latest one, read on home's finished database with its
parasitics, shows the macro's own buffer taking 78.6 ps behind its feed net's BUFx12, which drives
15 loads and 59.3 fF with a 65.8 ps slew: the tree builder sized the feed buffers for their own
leaves, and the macro buffers with their wires of up to 131 um come on top. Sizing each feed
net's driver to BUFx24 (13 buffers, in a trial copy of home's clock script) gave, on home alone:
skew 50.2 ps (400.6 to 450.8 ps), flow setup -0.2 ps and hold +7.2 ps after the finishing stage,
5,807 delay cells. This is the second attempt at the item; it was not landed, since it changes
home, the top and rev B, which then need flat timing, the clock-tree check and new sign-off runs,
and the session had no time left for them.

Home's four timing checks were then started again alone from the same clone (``signoff run
signoff/fdb_home.toml --only sdc,clocks,constrained,exceptions -j 4``), beside rev B's top's run
and with nothing else on the machine, at 17:10. They had not finished at 17:35, when the session
had to end, so load from the trial is not a sufficient cause. The slow functional timing run of
home is open: its cause was not found.
