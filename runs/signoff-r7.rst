Home's skew, third attempt, and the clean-checkout make signoff of cdfbbf9 (signoff-r7)
=======================================================================================

This round landed the feed-net sizing trial of signoff-r6 in home's clock script (commit
``fe343f4``), gave home's sign-off twice the command's time-outs (``patience = 2``), and made
``make signoff`` run two sign-offs side by side. Three clean clones were built with an empty build
folder; the levels and revisions took about 12 minutes to build from synthesis to GDS in each.
The feed-net sizing was taken back (commit ``cdfbbf9``) on the figures below, and the last clone
ran the whole ``make signoff``.

Memory: two partition runs at seven jobs each
---------------------------------------------

The first clone (commit ``dc97b21``, ``make -j2 signoff SIGNOFF_FLAGS=--record``) ran the cache's
and home's sign-offs side by side at seven jobs each. After about eight minutes the kernel killed
both main processes (``Killed  signoff run signoff/fdb_cache.toml -j 7 --record``, and the same
for home). Just before, home's main process held 7.8 GB and each of its four running timing
jobs 3.1 GB, the cache's timing jobs 1.9 to 2.4 GB, and a gate-level simulation build ran
beside them. ``make signoff`` now runs the partitions two at a time at four jobs each and each
top alone at ten jobs (commit ``f26c929``).

Attempt 2 landed: feed-net drivers at BUFx24
--------------------------------------------

The second clone (commit ``0d5180d``) built home with its 13 feed-net drivers sized to BUFx24,
which reproduced the trial of signoff-r6 exactly (106,209 cells, flow setup -0.2 ps and hold
+7.2 ps after the finishing stage). The project's own checks were run on the identical build of
the first clone:

* ``make clock-tree``: PASS. Home's skew 50.2 ps at the slow corner and 58.9 ps at the fast one;
  the block's 99.9 and 101.0 ps.
* ``make flat-timing``: FAIL. Slow functional setup -2.6 ps at ``host_ntf_tdata[27]``, from
  ``u_home/u_notify_queue.u_port.out_data[27]``, whose clock arrives at 533.8 ps.
* The top's flow ended at -24.9 ps at the same outputs (-15.2 ps on fdb_top-r19).

A probe on home's finished database with its parasitics (slow corner) shows why: the host branch
hangs on ``clknet_10_3_0_clk``, which also carries two of the sized feed drivers, now BUFx24, so
the host output flops are clocked at 417.1 ps, and home's mean register arrival is 423.6 ps (on
r21 the flow gave 412.9 and 413.5 ps, runs/host-streams-r1.rst).

Home's sign-off in this clone reached its slack check before the run was stopped::

    FAIL  slack        41 of 42 items passed, 1237 s
            fail setup/func/SS: -0.001413 ns (at least 0), req_data[82] to
                g_shard[1].u_shard.in_request[4]$_DFF_P_/D; 2 of 52133 endpoints miss, by 0.002436 ns in all

Home's four timing checks that timed out in signoff-r6 (sdc, clocks, constrained and exceptions)
passed in 2,202 s at four jobs beside the cache's run, so the time-out did not recur on this
database. The cache's run had passed slack (42 of 42), electrical, corners, parasitics, macros,
coverage, routing, rtl, bench, power and ir when it was stopped.

Attempt 3: the host branch's buffers sized as well
--------------------------------------------------

To bring the host output flops back, two trials sized home's two host branch buffers (BUFx12 and
BUFx16f) on top of attempt 2, each reflowing home from the clock tree and the top from its
floorplan:

=========================  ===========  ============  ===============  ==============  ================
Host branch buffers        home flow    top flow      flat SS func     flat FF hold    home skew SS/FF
=========================  ===========  ============  ===============  ==============  ================
BUFx12, BUFx24 (trial A)   +1.1 ps      -27.7 ps      -6.5 ps          +5.6 ps         not run
BUFx16f, BUFx24 (trial B)  -0.0 ps      -10.6 ps      +10.6 ps         +8.8 ps         53.6 / 58.6 ps
=========================  ===========  ============  ===============  ==============  ================

Trial B's slack checks alone (``signoff run ... --only slack``):

* fdb_top: PASS, setup +9.4 ps, hold +10.5 ps.
* fdb_top_revb: PASS, setup +18.0 ps, hold +10.5 ps.
* fdb_home: FAIL::

    fail setup/func/SS: -0.000794 ns (at least 0), req_data[116] to
        g_shard[1].u_shard.in_request[38]$_DFF_P_/D; 2 of 52133 endpoints miss, by 0.000998 ns in all

The expanded path shows the cause. The request input's budget counts from home's reference
register, clocked at 427 ps, and the capturing register ``g_shard[1].u_shard.in_request[38]``
is clocked at 366 ps, through ``clkbuf_leaf_128_clk`` under ``clkbuf_11_0__f_clk``, one of the
feed drivers sized to BUFx24. Sizing the feed drivers makes the SRAMs' clocks earlier, but also
the registers on the same feed nets, and shard 1's request input registers then have too narrow a
window between setup at the slow corner and the hold buffers that the fast corner needs: three
delay cells stand on the path.

Result: the feed-net sizing is taken back, and home's skew stays open at 60.4 ps after three
attempts (the buffer halfway to the SRAM in runs/pipe-inputs-r1.rst, and attempts 2 and 3 here).
A fix must delay the SRAMs' clocks less without moving the registers on the same nets, for example
by feeding the SRAM buffers from a net of their own; that was not tried.

The clean-checkout ``make signoff`` of commit ``cdfbbf9``
---------------------------------------------------------

The third clone (commit ``cdfbbf9``, feed-net sizing taken back) rebuilt every level with the
figures of cache r20, home r21 and top r19, and gave SIGNOFF PASS for the cache (28 checks, setup
+1.8 ps, hold +11.4 ps), home (28 checks, +1.6 and +6.1 ps) and rev B's cache (29 checks). Home's
four timing checks passed within ``patience = 2``. The machine was restarted during the top's
run, which ended it, and rev B's top and the project's checks were not reached. The whole run was
repeated on commit ``a2942c8`` as signoff-r8, whose only changes to the files are the records.
