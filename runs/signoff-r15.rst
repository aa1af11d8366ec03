Sign-off of the refresh mend (signoff-r15 on 8f79dff, signoff-r16 on 9d184fc)
=============================================================================

signoff-r15
-----------

A fresh clone of commit ``8f79dff`` with an empty build folder ran
``make -j2 signoff SIGNOFF_FLAGS=--record``. It rebuilt every level and revision from synthesis
to GDS with the flow figures of fdb_cache-r29, fdb_home-r28, fdb_top-r38 and revb-r16
(runs/refresh-r1.rst), ran the partitions' sign-offs two at a time at four jobs and each top
alone at ten, and then the project's own checks.

===============  ============================  =================  ===========
Level            Verdict                       Setup / hold       Run time
===============  ============================  =================  ===========
fdb_cache        SIGNOFF PASS (28 passed)      +8.0 / +8.4 ps     49 minutes
fdb_home         SIGNOFF PASS (28 passed)      +9.8 / +7.1 ps     70 minutes
fdb_cache_revb   SIGNOFF PASS (29 passed)      +0.6 / +8.4 ps     44 minutes
fdb_top          SIGNOFF PASS (29 passed)      +21.2 / +5.9 ps    50 minutes
fdb_top_revb     SIGNOFF FAIL (29 passed,      -4.7 / +3.1 ps     42 minutes
                 slack failed)
===============  ============================  =================  ===========

===============  ==========  ===============  ========================  ==========================
Level            Power       Static IR drop   Mutants (all, control)    Rev B cells added or moved
===============  ==========  ===============  ========================  ==========================
fdb_cache        44.81 mW    1.50% (10.5 mV)  90.0%, 90%
fdb_home         137.68 mW   0.69% (4.9 mV)   93.3%, 90%
fdb_cache_revb   44.78 mW    1.50% (10.5 mV)  90.0%, 90%                0.64%
fdb_top          323.93 mW   0.92% (6.4 mV)   86.7%, 80%
===============  ==========  ===============  ========================  ==========================

The mutant survivors are those of signoff-r11 by number and site: the cache's 15, 20, 22 and
control 105 and 111, home's 15, 25 and control 93 and 103, and the top's 1, 6, 26, 29 and control
91, 94, 96 and 106. runs/mutants-r5.rst reads each of them.

fdb_top_revb missed one end of 19,817::

    fail setup/func/SS: -0.004688 ns (at least 0), host_cmd_tdata[18] to u_home/host_cmd_tdata[18];
    1 of 19817 endpoints miss, by 0.004688 ns in all

The flow's timer read that path at +25.5 ps after rev B's ECO. Its extraction of the chain's
five stages came within a few percent of sign-off's (1.7 to 3.5 kohm, 21 to 29 fF each), and the
launch and capture clocks within 3.3 ps, but sign-off's delay from the port to home's pin was
307.0 ps against the flow's 283.7 ps. The stages ran 105 to 140 um, one of them half on M4.

The project's own checks then ran in the same clone and build and all passed: ``make
check-floorplan`` (66 of 66), ``make check-targets`` (36 of 36), ``make scan-shift``, ``make
flat-timing`` (slow func setup +3.7 ps, fast func hold +6.0 ps, shift passes), ``make
flat-timing-revb`` (+7.2 ps and +3.6 ps, shift passes), ``make clock-tree``, ``make
sim-fourstate`` (5,051 of 5,051 cycles), ``make ir-sum`` (2.42% on VDD and 2.34% on VSS along the
top and a cache, at most 3%), ``make check-revb-budgets`` and ``make clock-compare``. The make
ended with "signoff: failed: fdb_top_revb".

Fix (revb-r17)
--------------

Commit ``9d184fc`` gives the chain of ``host_cmd_tdata[18]`` two more INVx13 repeaters in rev B's
top ECO, as ``host_ntf_tready`` has. Routing the chain again off M2 and M4 in a trial of the
finishing stage's kind had gained only 2.2 ps in the flow. With the repeaters the path left the
flow's 20 worst through the edited nets (all +27.2 ps or more), rev B's flat setup went from
+7.2 to +9.1 ps, and the top's disturbance from 806 to 808 cells (2.92%, 830 allowed). Nothing
else in the tree changed, and in the working build the rev A top's finished DEF, GDS, netlists
and SPEF came out byte for byte as before.

signoff-r16
-----------

The clone of signoff-r15 was moved to ``9d184fc``, which rebuilt only rev B's top and its views,
and ``make -o signoff-run-top -o signoff-run-cache_revb -o signoff-run-home -o signoff-run-cache
signoff-run-top_revb SIGNOFF_FLAGS=--record`` ran rev B's top alone. A first attempt ran
``fdb_top`` again at five jobs beside it, and the machine ran out of memory: the kernel killed the
rev B run after 17 checks (its slack check had passed). Both were stopped and rev B's top ran
again alone. The folder of the stopped ``fdb_top`` run was left without a report, so signoff-r15's
report of ``fdb_top`` was copied back into it for ``make ir-sum``.

===============  ============================  =================  ===========
Level            Verdict                       Setup / hold       Run time
===============  ============================  =================  ===========
fdb_top_revb     SIGNOFF PASS (30 passed)      +20.4 / +3.4 ps    37 minutes
===============  ============================  =================  ===========

Rev B's top drew 323.81 mW, dropped 0.92% (6.4 mV), caught 86.7% of its mutants (80% of the
control mutants, the same survivors as fdb_top) and added or moved 2.92% of the top's cells. Its
worst setup path is now ``host_ntf_tready`` into home at +20.4 ps.

The project's own checks then ran again in the same clone and build, on ``9d184fc``, and all
passed: ``make check-floorplan`` (66 of 66), ``make check-targets`` (36 of 36), ``make
scan-shift``, ``make flat-timing`` (+3.7 ps and +6.0 ps, as before), ``make flat-timing-revb``
(slow func setup +9.1 ps, fast func hold +3.8 ps, shift passes), ``make clock-tree``, ``make
sim-fourstate`` (5,051 of 5,051 cycles), ``make ir-sum`` (2.42% and 2.34%, from signoff-r15's
reports of fdb_top and the partitions), ``make check-revb-budgets`` and ``make clock-compare``
(the top's disturbance 808 of 27,674 cells, 2.92%).

What this does not show
-----------------------

No single commit has been signed off at all five levels on this layout. fdb_cache, fdb_home,
fdb_cache_revb and fdb_top passed on ``8f79dff``, and fdb_top_revb on ``9d184fc``, whose only
change is rev B's top ECO script. The partitions' and rev A top's inputs are the same files at
both commits, but a ``make signoff`` of ``9d184fc`` from a clean checkout was not run, since it
takes over three hours. ``signoff run --release`` was not run.
