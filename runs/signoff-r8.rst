Clean-checkout make signoff on commit a2942c8 (signoff-r8, release 1.0)
========================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit ``a2942c8`` with
an empty build folder. It rebuilt every level and revision from the committed files (about 12
minutes from synthesis to GDS), ran the cache's and home's sign-offs side by side at four jobs
each, then rev B's cache at four, the top alone at ten and rev B's top alone at ten, and then the
project's own checks. The log's first line is 22:15.

Sign-off
--------

==============  ======================================  =============  =================
Level           Verdict (last line of each run)         Longest check  Setup / hold
==============  ======================================  =============  =================
fdb_cache       SIGNOFF PASS fdb_cache: 28 passed       2,688 s        +1.8 / +11.4 ps
fdb_home        SIGNOFF PASS fdb_home: 28 passed        4,831 s        +1.6 / +6.1 ps
fdb_cache_revb  SIGNOFF PASS fdb_cache_revb: 29 passed  2,968 s        +6.2 / +11.4 ps
fdb_top         SIGNOFF PASS fdb_top: 29 passed         2,894 s        +8.8 / +7.9 ps
fdb_top_revb    SIGNOFF PASS fdb_top_revb: 30 passed    3,066 s        +6.6 / +7.8 ps
==============  ======================================  =============  =================

Setup and hold are the worst of both modes and three corners. Each run gave "not applicable" for
antenna, rebuilt, faults and record, rev A's runs for frozen, and the partitions' runs for levels.
The tops' levels check read the partitions' reports of this run. The builds gave the same
figures as cache r20, home r21 and top r19 and as rev B's runs revb-r3 and revb-r4 (cache 75,183
cells, home 107,497, top 27,809; flow setup +0.1, +0.5 and -15.2 ps after the finishing stage).

Figures from the runs' reports:

==============  =========  =====  ===============  ===========================================
Level           Power      IR     Mutants          Other
==============  =========  =====  ===============  ===========================================
fdb_cache       42.84 mW   1.28%  29/30, 18/20     62.1% utilization, 0 router violations
fdb_home        137.15 mW  0.70%  28/30, 17/20     62.7% utilization
fdb_cache_revb  42.81 mW   1.28%  29/30, 18/20     75,051 cells
fdb_top         315.64 mW  0.92%  26/30, 16/20     DRC on 735 of 3,675 windows, 0 markers judged
fdb_top_revb    315.53 mW  0.92%  26/30, 16/20     2 added, 670 moved: 2.42%, frozen passes
==============  =========  =====  ===============  ===========================================

The top's power counts each partition with its own run's figure (42.84 and 137.1 mW), and its
timing reads the partitions' Liberty views as the command says in its notes. The power and IR
figures are estimates, since the SRAM views are typical only.

Home's sdc, clocks, constrained and exceptions checks, which failed in signoff-r6 when the
functional timing run at the slow corner passed its 60-minute time-out, ended after 3,785 s here,
within the doubled time-out of ``patience = 2``. Home's mutant and DRC checks took 4,798 and
4,831 s, the longest of any run. The log's last sign-off verdict is at about 02:00, and
``make signoff`` ended at 02:01 with ``signoff: failed: own checks``.

Project checks
--------------

``make signoff`` then ran the project's own checks on the same build:

======================  ======  ==========================================================
Check                   Result  Figures
======================  ======  ==========================================================
check-floorplan         pass    66 passed, 0 failed
check-targets           pass    36 passed, 0 failed; die 1,050 x 345.33 um, 3.04 to 1
scan-shift              pass    every chain of the three levels
flat-timing             pass    slow func setup +4.3 ps, fast func hold +6.2 ps; shift passes
clock-tree              FAIL    clk in u_home: 509.0 to 569.4 ps (SS), skew 60.4 ps; 60.3 ps (FF)
sim-fourstate           pass    BENCH PASS
ir-sum                  pass    2.20% on VDD and 2.09% on VSS along the top and a cache
check-revb-budgets      pass    0 of 4 interfaces short of their budget
clock-compare           FAIL    home's skew at both corners; every clock cell unchanged
======================  ======  ==========================================================

The clock-tree check's table gives the latest sink::

    clk       u_home      23089    509.0    569.4    60.4    640/60  FAIL
      clk u_home 569.4 u_home/g_shard[0].u_shard.g_bank[1].g_word[0].u_sram.u_macro/clk

The comparison finds no clock cell changed by rev B at any level, and disturbances of 1.86% (the
cache, 635 added and 767 removed), 0% (home) and 2.42% (the top, 2 added, 670 moved, 1 resized).
Rev B moves home's latest insertion by 0.3 ps at the slow corner. Both failures are the open
item of ``signoff/pending``, after the three attempts of runs/pipe-inputs-r1.rst and
runs/signoff-r7.rst.

Hand-off
--------

``make handoff`` on the same build wrote 50 files and their checksums in ``build/handoff/MANIFEST``:
GDS, netlist, SPEF and both modes' SDC of every level and of rev B's cache and top, and each
level's LEF and Liberty views at the slow, typical and fast corners. ``md5sum -c`` failed on one
line, the manifest's own, which held the checksum of an empty file because the shell created the
manifest before the list was made. The manifest now leaves itself out (commit ``9c8ed5f``), and ``md5sum -c`` passed on all 50
lines of a hand-off written with that commit from a copy of the build.

Attempt 4 at home's skew (trial, not landed)
--------------------------------------------

After the run, a copy of its build tried the fourth approach that signoff-r7 named: each feed net
that carries SRAM clock buffers got a twin of its driver, of the same master and at the same
place, fed from the driver's own input, and the SRAM buffers hang on the twin's net (13 twins).
The register leaves stay on the original feed nets, so the tree's depth is unchanged. Home was
rebuilt from the clock tree stage at eight threads, and the top from its floorplan on home's new
views.

======================================  ===============  ==================
Figure                                  signoff-r8       Attempt 4
======================================  ===============  ==================
Home's skew, flat timing, SS / FF       60.4 / 60.3 ps   56.5 / 46.0 ps
Home's latest insertion, tree stage     566.7 ps         544.5 ps
Home's cells / delay cells (finish)     107,497 / 5,538  103,750 / 3,698
Home's flow setup / hold (finish)       +0.5 / +3.2 ps   +0.1 / +4.8 ps
Top's flow setup (finish)               -15.2 ps         -12.1 ps
Flat timing, slow func setup            +4.3 ps          -4.3 ps
Home's sign-off slack (``--only``)      +1.6 ps          -2.9 ps
======================================  ===============  ==================

The skew is met, and about 1,800 fewer delay cells are needed, since the SRAMs' clocks no longer
lag the registers that drive their inputs. Home's sign-off slack check fails in the same place as
attempts 2 and 3::

    fail setup/func/SS: -0.00288 ns (at least 0), req_data[155] to
        g_shard[1].u_shard.in_request[77]$_DFF_P_/D; 4 of 52133 endpoints miss, by 0.006208 ns in all

The capturing register is clocked at 368.7 ps through ``clkbuf_11_0__f_clk``, one of the feed
drivers, now loaded by 10 pins instead of its SRAM buffers as well, against the reference register
at 426.5 ps. Flat timing misses by 4.3 ps at ``host_ntf_tdata[36]``, the host output flops' branch
hanging on a net two buffers above their leaf. Lightening the feed nets makes every register on
them earlier, as sizing their drivers did. A fix that holds must keep those register leaves at
the latency that the tree builder balanced, for example by building the register tree after the
SRAM buffers and their twins are in place. The change was not landed: it fails home's sign-off, and
any change to home's tree needs every sign-off run again (3 hours 46 minutes in this run).

Not run
-------

``signoff run --release`` was not run: the clock-tree item stays open (``signoff/pending``), and
the release bars admit no open item.
