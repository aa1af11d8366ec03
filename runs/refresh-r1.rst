refresh r1: every refresh kept, and the layout on it (fdb_cache-r29, fdb_top-r38, revb-r16)
=========================================================================================

A cache queued a refresh only while fewer than two requests waited in its side queue and
dropped the rest, leaving the entry's seen bit clear for a later source hit in the period. After
a boundary nearly every first source hit needs a refresh, two a beat against one leaving a
cycle, so about half of a burst's refreshes were dropped. A station that sends once per period
and meets such a backlog every time was never refreshed and aged out. Table entries and found
miss-CAM entries behaved alike.

Change
------

The cache's admission again reserves side-queue room for two requests, moves or refreshes, from
every beat in flight, and the issue logic queues every request it is given. The seen bit of a
table entry or miss-CAM entry is set whenever its refresh is pushed. The RTL of the three files
(``fdb_cache``, ``fdb_cache_issue``, ``fdb_cache_mcam``) is again that of commit ``a4f3b6c``. The cost is the pipe's rate after a boundary, which the interface now states.

Bench
-----

The new run ``refresh_burst`` learns sixteen stations in sets and buckets of their own through
one pipe, caches them, commits a period of 1,024 cycles and ``AGE_LIMIT`` 3, and then sends one
burst of eight two-lane beats, each station once, every 512 to 960 cycles for six periods. It
fails on any age-out, learn or move in that time, on any burst lane that is not a plain hit, and
on any station that does not read back from home at its port.

==============================================  =======================  ==================
Run (``make bench`` list)                       RTL that dropped         This RTL
==============================================  =======================  ==================
``refresh_burst`` (depth 8)                     fail, 3 aged out         pass, 0 aged out
``refresh_burst`` (depth 48)                    fail, 8 aged out         pass, 0 aged out
``refresh_burst +seed=3 +shuffle`` (depth 48)   fail, 6 aged out         pass, 0 aged out
``age_rate``, fewest beats in 128 after a       128 and 128              48 and 46
boundary (depth 8 and 48)
``age_rate``, beats in 12,288 cycles            12,288                   11,877 to 11,975
==============================================  =======================  ==================

Over seeds 1 to 16, with and without shuffling, the dropping RTL failed all 64 runs at both
depths with 2 to 11 stations aged out, and this RTL passed all 64. How many age out depends on
where the bursts fall against the boundaries.

``age_rate`` asks each pipe for a beat a cycle across three boundaries. On this RTL every pipe
took 46 to 72 beats in the 128 cycles after a boundary and lost 104 to 137 beats a period of
4,096 cycles, and the results that the admission holds back leave gaps of a cycle on the result
port up to 88 cycles after a boundary. No station aged out and every lookup hit. The run stays in
``make bench`` as a listed miss: the runner counts it as a miss only if it ran to its end and
every failure it printed is one of those rate checks, and fails the bench otherwise. The runner
was seen to fail it twice: on the dropping RTL, where ``age_rate`` passes ("test=age_rate
passes but is listed as a miss", 0 passed, 5 failed), and with the gap check taken out of the
pattern in a scratch copy of the runner (1 failed).

``make bench`` on this RTL: 16 passed, 2 listed misses, 0 failed.

Layout
------

The cache's synthesized cells came to 10,763 um², 28 um² more than with the limit, and its
outline grew one row to 250 x 174.42 um (43,605 um², goal at most 44,000). The top followed at
1,050 x 353.43 um (371,102 um², goal at most 373,000). Home was not rebuilt. Figures are the
flow's own at the slow corner (setup) and the fast corner (hold) on extracted wires, after the
finishing stage.

=============  ====================  ====================  =====================================
Level          Before (r28, r37,     Now (r29, r38,        Cells now
               revb-r15)             revb-r16)
=============  ====================  ====================  =====================================
fdb_cache      +4.9 / +10.0 ps       +5.0 / +8.4 ps        80,058, SLVT 9.8%
fdb_top        +11.0 / +11.9 ps      +1.5 / +6.0 ps        27,674, SLVT 14.1%
rev B cache    +4.0 / +10.0 ps       +1.2 / +8.4 ps        1,291 changed of 80,058 (1.61%)
rev B top      +13.9 / +11.9 ps      +24.6 / +3.6 ps       806 changed of 27,674 (2.91%)
=============  ====================  ====================  =====================================

The top's route stage read -6.9 ps at ``host_ntf_tdata[9]``, and the finishing stage routed
that chain and two more again::

    flow: chain to host_ntf_tdata[9]: -6.9 ps, 1.7 ps routed again, worst 1.7 ps, kept
    flow: stage host_stage_1_host_ntf_tdata_53 to host_ntf_tdata[53]: 5.4 ps, 6.0 ps routed again, worst 1.7 ps, kept
    flow: stage host_stage_7_host_ntf_tdata_53 to host_ntf_tdata[53]: 6.0 ps, 10.9 ps routed again, worst 1.7 ps, kept
    flow: chain to host_ntf_tdata[49]: 7.2 ps, 8.7 ps routed again, worst 1.7 ps, kept

The top has 3,502 cells fewer than fdb_top-r37, about as many as fdb_cache-r28's views had drawn
into the strip by repair (runs/fdb_top-r37.rst); the cause was not traced further here. Global routing now ends 587 tracks over the adjusted capacity at the top, against 76,
in short hot spots of the network strip on M2, M4 and M6, none more than 5 tracks over and each
with free tracks; detailed routing ends with no violation. The cache ends 93 over, against 54.

Rev B's ECO ran unchanged on the new databases. It took 815 hold buffers off the 234 pipe request
inputs and 2 off the ``pipe_rsp_ready`` paths short of their budget, made 6 cells SLVT, and
repaired hold on the edited nets again. No script or patch of an earlier ECO is tied to the old
layout.

Project checks
--------------

All ran in the working build on this layout:

- ``make flat-timing``: slow func setup +3.7 ps (``host_ntf_tdata[9]``), fast func hold +6.0 ps,
  shift passes. ``make flat-timing-revb``: setup +7.2 ps (``host_cmd_tdata[18]`` into home),
  hold +3.6 ps, shift passes.
- ``make clock-tree`` and ``make clock-compare``: insertion 453.8 to 520.5 ps (SS) and 296.0 to
  364.9 ps (FF), block skew 66.7 and 69.0 ps, caches 41.7 and 35.7 ps, home 48.9 and 45.8 ps;
  every clock cell of the three levels unchanged in rev B.
- ``make check-floorplan`` 66 of 66, ``make check-targets`` 36 of 36 (cache 62.2%, home 62.5%),
  ``make check-revb-budgets`` PASS, ``make scan-shift`` PASS, ``make sim-fourstate`` 5,051 of
  5,051 cycles, ``make equiv-cache`` and ``make equiv-top`` equivalent,
  ``scripts/flow_results.py`` 24 passed.

Sign-off of this layout from a clean checkout is run signoff-r15. ``make ir-sum`` reads its
reports.
