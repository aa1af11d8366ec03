targets r1: outline, utilization, channel, SLVT, pin-side and IR-sum checks
===========================================================================

This run covers the first use of ``make check-targets``, ``make ir-sum`` and
``make check-targets-bad`` with the scripts of commit 4a3224d on 2026-12-20. The target check
read each level's final database: home's ``finish.odb`` of 23:37 and the top's of 23:41, the same
databases that flat_timing-r2 timed, and the cache's ``route.odb`` of 23:26. The cache's
``finish.odb`` (20:23, cache r12 of fdb_final-r1) is older than that ``route.odb``, so the script
took the routed one and said so. Both hold the same 83,077 cells. Each level reads in under a
second.

Targets on the final databases
------------------------------

=================================  =========  =======================  ============  ======
Target                             Level      Figure                   Limit         Result
=================================  =========  =======================  ============  ======
Die ratio near 3:1                 fdb_top    2.53 to 1                2.83 to 3.29  FAIL
Utilization                        fdb_cache  63.2%                    56% to 68%    pass
Utilization                        fdb_home   63.2%                    56% to 68%    pass
Channels between caches            fdb_top    11.928 um (all three)    12 um         pass
Margins to the die edge (9)        fdb_top    11.880 um at most        12 um         pass
SLVT share                         fdb_cache  5.4%                     25%           pass
SLVT share                         fdb_home   12.6%                    25%           pass
SLVT share                         fdb_top    9.1%                     25%           pass
SLVT share                         block      7.4% of 478,747 cells    25%           pass
Pin sides                          all        every group on its edge  plan          pass
Static IR drop, top and partition  block      not known                3% per rail   FAIL
=================================  =========  =======================  ============  ======

The check passed 35 items and failed one::

    FAIL: die 950.00 x 375.30 um, ratio 2.53 to 1, 2.83 to 3.29 allowed
    pass: 3 channels between partitions, widest 11.928 um (u_cache0 to u_cache1), 0 over 12 um
    pass: 9 margins to the die edge, widest 11.880 um (u_cache0 north), 0 over 12 um
    note: network strip 45.090 um between 4 cache and home pairs, not a plain channel
    pass: whole block SLVT 7.4% (35462 of 478747 cells, 4 caches and 1 home), at most 25%

The die ratio is the miss that the plan already names. The caches synthesized far above their
estimate, and their 187 um row sets the die's height. The allowed ratio comes from the plan's
950 x 310 um die: within the utilization bounds its two partition rows of 244 um can grow to
270 um or shrink to 222 um, which gives 2.83 to 3.29 at 950 um. To reach 2.83 at 950 um, the die
must come down by about 40 um of height.

The whole block counts the top's own cells once and each partition's cells once for every placed
instance, so the four caches count four times. Fill, decap and tap cells are left out. The SLVT
shares moved with each rebuild of home and the top while this work went on, and every database
set stayed well inside the limit.

=========================  =========  ========  =======  =====
Home and top databases     fdb_cache  fdb_home  fdb_top  Block
=========================  =========  ========  =======  =====
Routed, 20:31 and 20:28    5.4%       19.7%     6.2%     8.9%
Finished, 23:16 and 23:13  5.4%       19.2%     7.8%     9.0%
Finished, 23:37 and 23:41  5.4%       12.6%     9.1%     7.4%
=========================  =========  ========  =======  =====

Static IR drop
--------------

No level had a full sign-off report. The cache's figures come from a partial run, ``signoff run
signoff/fdb_cache.toml --only power,ir -j 2 --out build/signoff/ir-cache``, on the cache's
``finish.def`` of 20:23. Its power took 1,364 s and its IR check 1,591 s. The first attempt was
ended from outside during the simulator's compile (exit 143) and was started again.

::

    PASS  power        4 of 4 items passed, 1364 s
    PASS  ir           2 of 2 items passed, 1591 s
            note: static, with ideal supplies: VDD over its 17 pin shapes on M6; VSS over its 17 pin shapes on M6

``make ir-sum IR_REPORTS="build/signoff fdb_cache=build/signoff/ir-cache"`` then read::

    FAIL: fdb_top: no report build/signoff/fdb_top/report.json
    FAIL: fdb_home: no report build/signoff/fdb_home/report.json
    read: fdb_cache: build/signoff/ir-cache/report.json (PARTIAL, ir check pass): VDD 1.33%, VSS 1.35%

      rail        top     home    cache  top+home  top+cache
      VDD     missing  missing    1.33%         -          -
      VSS     missing  missing    1.35%         -          -

    FAIL: VDD: no figure of fdb_top, fdb_home
    FAIL: VSS: no figure of fdb_top, fdb_home

The cache's drop is 9.29 mV on VDD and 9.42 mV on VSS, within its 2.0% share. Note that the
sign-off tool gives these drops at the typical corner's 0.70 V. With the cache at 1.35%, the
top-and-cache path stays within 3% as long as the top's drop is at most 1.65%, more than its
1.0% share. The report gives 47.8 mW of macro power for the cache's eight SRAMs, where the
assumed 3 mW each comes to 24 mW, and notes that the SRAM power is only what Liberty and the
locked figure state. The drop is therefore an estimate.

Bad inputs
----------

``make check-targets-bad IR_REPORT=build/signoff/ir-cache/report.json`` ran every case below,
and each printed its expected FAIL line (``0 cases missed``). Report copies are made from the
cache's report in ``build/targets/bad``. Only the replaced figure or limit differs.

=================  ========================================  ======================================================================================
Case               Setting                                   Failing line
=================  ========================================  ======================================================================================
wrong-die          ``CHECK_DIE_UM="950 250"``                die 950.00 x 250.00 um, ratio 3.80 to 1, 2.83 to 3.29 allowed
tight-utilization  ``CHECK_UTILIZATION_BOUNDS="64 68"``      utilization 63.2% (target 62%, 64% to 68%), at both partitions
tight-channels     ``CHECK_CHANNEL_UM=11.9``                 3 channels between partitions, widest 11.928 um (u_cache0 to u_cache1), 3 over 11.9 um
tight-slvt         ``CHECK_SLVT_PCT=5``                      whole block SLVT 7.4% (35462 of 478747 cells, ...), at most 5%, and every level
host-east          ``CHECK_HOST_EDGE=east``                  134 host_* pins on the east edge, 134 elsewhere
no-databases       ``CHECK_BUILD`` an empty folder           fdb_cache has neither finish.odb nor route.odb, and the block's SLVT not counted
no-reports         ``--report-dir`` an empty folder          fdb_top: no report ..., and every rail without a figure
tight-limit        ``--limit 1`` on the cache's report       VSS: no figure of fdb_top, fdb_home, and the levels read already give 1.35%, over 1%
no-figure          report copy without its drop items        fdb_cache: no ir figure per net in .../no-figure/fdb_cache/report.json
high-drop          report copy with the drops tripled        VSS: no figure of fdb_top, fdb_home, and the levels read already give 4.04%, over 3%
full-set-high      copies at every level, the top's doubled  VSS: 4.04% along top and home, the worse path, over 3%
=================  ========================================  ======================================================================================

The same copies with the top's drop halved (``full-set``) passed at 2.02% on VSS, which is the
only run of the sum with every level present. Those figures are made up from the cache's report
and say nothing about home or the top. The first run of the cases found the wrong-die case
passing at 3.00 to 1, because the ratio was divided as integers when the die came from the
setting. The division is now in floating point.

Not checked
-----------

The static IR sum has not been measured, because home and the top have no sign-off report with
the ir check. It stays a failure of ``make ir-sum`` until both exist. The channel check does not
judge the network strip (45.09 um), which the plan sizes for its buses rather than as a plain
channel.
