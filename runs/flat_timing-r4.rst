flat_timing r4: first flat timing of rev B
==========================================

Rev B had been timed flat only for its clock insertion and skew. ``make flat-timing-revb`` now
times it like rev A, with the same scripts: rev B's cache (``revb.v`` and ``revb.spef`` of the
cache ECO) in all four cache instances, home's finished netlist and SPEF, and rev B's top. The top
reads ``fdb_top_revb.func.sdc`` or ``fdb_top_revb.shift.sdc``. The crossings come from
``fdb_cache_revb.func.sdc`` in functional mode and from rev A's files where rev B ships them (the
cache's shift constraints and both of home's). The inputs are copied to ``build/flat/revb/inputs``
first, and the summaries are written there too. ``make signoff`` runs it with the other own checks.

The databases were built from synthesis to rev B's top in one build of the partitions' views, rev
B's cache views, ``top-finish`` and ``top-revb``, with the scripts of commit 9429e81 on the frozen
RTL. Their stage figures equal those of
fdb_cache-r20, fdb_home-r21 and fdb_top-r19 (top -15.2 ps setup and -58.9 ps TNS after the
finishing stage). Each session took 25 to 34 s on two threads.

Slack
-----

========  =======  =====  =========  =========  ==========  ========  =========  ======
Revision  Corner   Mode   Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold ends  Result
========  =======  =====  =========  =========  ==========  ========  =========  ======
A         slow     func   +4.3 ps    0          0           +22.8 ps  0          pass
A         slow     shift  +4536 ps   0          0           +22.8 ps  0          pass
A         fast     func   +92.7 ps   0          0           +6.2 ps   0          pass
A         fast     shift  +4617 ps   0          0           +6.2 ps   0          pass
B         slow     func   -11.1 ps   -28.5 ps   4           +22.8 ps  0          FAIL
B         slow     shift  +4061 ps   0          0           +22.8 ps  0          pass
B         fast     func   +116.1 ps  0          0           +6.2 ps   0          pass
B         fast     shift  +4238 ps   0          0           +6.2 ps   0          pass
========  =======  =====  =========  =========  ==========  ========  =========  ======

No register clock pin is unclocked and no end is unconstrained in either revision. Rev A gives
the figures of signoff-r8.

Rev B misses functional setup at the slow corner from each pipe's ``pipe_rsp_ready`` into its
cache's queue::

    -11.1  pipe3_rsp_ready -> u_cache3/u_queue.current$_SDFFE_PP0P_/D
     -9.9  pipe2_rsp_ready -> u_cache2/u_queue.current$_SDFFE_PP0P_/D
     -4.3  pipe1_rsp_ready -> u_cache1/u_queue.current$_SDFFE_PP0P_/D
     -3.2  pipe0_rsp_ready -> u_cache0/u_queue.current$_SDFFE_PP0P_/D

Rev B's top sets 55% (523.6 ps) outside the block, counted from the reference register at
518.9 ps, while the capturing register in cache 3 is clocked at 448.4 ps. The path inside the
block takes 322 ps, of which 148 ps are the top's port buffer, the cache's input buffer and two
hold buffers. Neither level shows the miss alone, since rev B's cache holds ``pipe_rsp_ready`` to
rev A's 58% and rev B's top times the cache by its view. The pipe request inputs, whose hold
buffers rev B's cache ECO took off, keep 42.5 ps of hold at the fast corner (``pipe0_req_port[6]``
into ``u_cache0/input_port[6]``). Rev B's worst hold, +6.2 ps, is a scan path inside home into
the scan input of ``u_host.age_step``.

The rev B miss is left for the next layout of both revisions, which rebuilds every level.

Bad inputs
----------

=================================================  ============================================================================  ====
Input                                              Result                                                                        Exit
=================================================  ============================================================================  ====
FLAT_REVISION=revc, which has no constraints       ``no constraints of fdb_top in func mode at constraints/fdb_top_revc.func.sdc``  2
Rev B's cache netlist and SPEF missing             ``flat-inputs-revb`` stops on ``ls: cannot access``, before any session        2
=================================================  ============================================================================  ====

The other stops on a bad input are those of rev A's sessions, which flat_timing-r1 showed, since
both revisions run the same scripts. Rev B's own slow functional session fails on its real inputs
above.

Rev B's flat clock tree at the slow corner, run once with the constraints chosen by revision in
place of a file name, gave every figure of the earlier session unchanged.
