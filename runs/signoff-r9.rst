Clean-checkout make signoff on the mended RTL (signoff-r9, commit cfe2edb)
==========================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit ``cfe2edb``, the
RTL mended for the fault report with home's height fixed by its locked outline, with an empty
build folder. It rebuilt every level and revision from synthesis to GDS
(runs fdb_cache-r21, fdb_home-r22, fdb_top-r20 and revb-r5), then ran the cache's and home's
sign-offs side by side at four jobs each and rev B's cache after the cache. The log's first line
is 19:34.

Partitions
----------

==============  =========================================================  ===============
Level           Verdict                                                    Setup / hold
==============  =========================================================  ===============
fdb_cache       SIGNOFF FAIL: 25 passed; failed design, gatesim,           +5.6 / +11.5 ps
                electrical
fdb_home        SIGNOFF FAIL: 27 passed; failed design                     +0.5 / +7.5 ps
fdb_cache_revb  SIGNOFF FAIL: 26 passed; failed design, gatesim,           +0.4 / +11.5 ps
                electrical
==============  =========================================================  ===============

==============  =========  =====  ===============  ============================================
Level           Power      IR     Mutants          Other
==============  =========  =====  ===============  ============================================
fdb_cache       43.27 mW   1.54%  90%, 90%         62.0% utilization, no DRC marker beyond a stock block's
fdb_home        137.58 mW  0.57%  93.3%, 80%       62.8% utilization, die 116,364 um2
fdb_cache_revb  43.24 mW   1.54%  90%, 90%         frozen passes, ECO goal 0.70% of the cells
==============  =========  =====  ===============  ============================================

Every other check passed at each of these levels, slack, DRC, LVS, equivalence, crossings,
power, IR and the locked goals among them. Power and IR are estimates, since the SRAM views
are typical only. The three failures, and what followed:

* design, at every level: ``bench/runs: 13 runs (at most 12)``. The three cases of the fault
  report had been added to sign-off's list as three runs. The aging-load and learns cases now
  share one run, ``aging_load_learns`` (commit ``ae6417c``), and ``signoff run --only design``
  passes at all five configurations.
* gatesim, at the cache and rev B's cache, in every run from the third random start::

      fails from seed3: %Error: fdb_home_fifo.sv:52: Assertion failed in
      fdb_tb.dut.u_home.g_shard[3].u_shard.g_queue[1].u_queue: ... push into a full queue of 4 entries

  The cache's gate-level bench runs home's RTL, whose new overflow assertion fired at cycle 0 on
  a random count before any reset. The assertions now wait for the queue's first reset (commit
  ``d1aeeca``). The bench built with random starts (seeds 1 and 3, and all ones) then passed the
  workload run, and a push into a full queue after reset still stops a simulation. Home's own
  gate-level check, which runs home's netlist, passed.
* electrical, at the cache and rev B's cache: ``1 ports meet logic with no buffer or pad between:
  scan_in[19]``. The placement stage buffers the ports before the chains exist, so a scan input
  had a buffer only when repair left one. The stitch now gives each bare scan input a kept
  buffer (commit ``debdc4e``), and all 20 of the cache's scan inputs then drive only their buffer
  at placement.

These three changes came after the run and have not been signed off.

Top
---

The top's run then read the partitions' reports of this run:

==========  =======================================================  ================
Level       Verdict                                                  Setup / hold
==========  =======================================================  ================
fdb_top     SIGNOFF FAIL: 27 passed; failed design, levels           +12.1 / +10.4 ps
==========  =======================================================  ================

Levels failed because the partitions' reports say FAIL. Slack met every mode and corner, the
notification outputs by 13.6 ps (``u_home/host_ntf_tdata[58]``), where the flow's timer read
-17.9 ps. Power is 317.7 mW and the static drop 0.92% (estimates), mutants 86.7% and 75%, and
DRC, LVS and the die-area goal (365,148 um2) pass. Rev B's top and the project's own checks ran
after this record was written.

After the run
-------------

The three mends were laid out in one build folder at four threads on commit ``debdc4e`` (runs
fdb_cache-r22, fdb_home-r23, fdb_top-r21 and revb-r6), since the scan input buffers change every
partition's placement. The flow-results gate passes on that build with the pending list of the
same commit (24 passed, 0 failed). No sign-off has run on it.

==============  ===============  ============  =====================================
Level           Flow setup/hold  Cells         Other
==============  ===============  ============  =====================================
fdb_cache       +4.2 / +9.7 ps   75,682        global-route overflow 173 tracks
fdb_home        +0.3 / +8.9 ps   112,764       overflow 65 tracks
fdb_top         -15.5 / +11.0    28,684        16 notification outputs, overflow 222
rev B cache     +3.7 / +9.7 ps   75,624        972 cells changed (1.28%)
rev B top       -27.7 / +10.4    28,684        670 cells moved (2.34%)
==============  ===============  ============  =====================================
