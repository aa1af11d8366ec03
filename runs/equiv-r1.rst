equiv r1: first equivalence of every level, and the flow results gate
=====================================================================

This record covers the first runs of ``make equiv-LEVEL`` and ``scripts/flow_results.py``. The
equivalence check writes the netlist of a level's furthest consistent stage (route, groute, cts
or place) from its database, builds a reference from the RTL files of the level's design
description, and proves one equal to the other. Both clocks and both resets are named, the scan
enable is held at 0, and the scan outputs are taken off both sides. The top's partitions are
black boxes compared at their pins. ``tools/README.rst`` gives the checker's settings and the
lines that it printed.

Setting up the check
--------------------

The first trial on the cache, with no reset and with every x of the RTL taken as a free input,
ran out of its 900 s budget with 8,254 registers unpaired. The routed database had come from an
earlier synthesis than the reference and the synthesis stages, because the cache was being
rebuilt during the trial. The script now takes the furthest stage whose database is newer than
the one before it, and the later trials used one run throughout.

On the cache's own synthesized netlist two causes remained. Without a reset the checker found no
relation between the registers and asked for one. With both resets named, 692 compare points in
the result queue stayed open until the budget ran out. The queue reads its 30-entry arrays with
an index that can pass the end, where the RTL gives x, and no netlist can match an x that is
taken as a free input. Once an x of the reference was allowed to take any value, the synthesized
netlist was proved in 24 s. The reset is held for one edge of each clock.

Results
-------

Each level was checked against the RTL that it had been synthesized from, home on the database of
its r3. The cache's second run is the plain ``make equiv-cache`` that CI calls, on a build of the
RTL as checked out.

==========  ============  ========  =======  ===========  ==========
Level       Stage         Cells     Threads  Wall time    Result
==========  ============  ========  =======  ===========  ==========
fdb_cache   route         88,365    4        38 s         equal
fdb_cache   route         82,414    8        28 s         equal
fdb_home    groute        125,346   4        51 s         equal
fdb_top     groute        36,135    4        12 s         equal
==========  ============  ========  =======  ===========  ==========

Every level finished well inside 15 minutes, so no level is split into units. Home's 40 macros
and the cache's 8 were compared at their pins, as were the top's five partitions. The top's
synthesis stages name the partitions without defining them, so the checker could not use them
as hints and proved the top directly.

Bad inputs
----------

Each bad input was made in a scratch folder from a passing cache run.

=================================================  ===============  =========  =========================
Change                                             Run by           Time       Result
=================================================  ===============  =========  =========================
AND2x2 to OR2x2 on an internal net (``_069223_``)  the checker      781 s      no answer (exit 2), fails
INVx2 to BUFx2 before ``pipe_rsp_hit[0]``          the checker      254 s      differs (exit 1), fails
The same change in a copy of ``route.odb``         ``make``         268 s      differs (exit 1), fails
=================================================  ===============  =========  =========================

In the last two runs the checker found the difference at ``pipe_rsp_hit[0]`` in the 34th cycle,
and the make target failed with the verdict printed. The first change gave no answer before its
share of the budget was spent. Only exit 0 passes, so it still fails the target, but a fault of
that kind can hold CI for the full 900 s of a level.

Flow results
------------

``scripts/flow_results.py`` read each level's last stage. On a copy of the cache's route report
with the setup WNS set to -22.2 ps it failed with ``FAIL flow-fdb_cache-setup``. With a pending row
for that key it passed, and a row for the passing hold item failed as stale. A router DRC report
with one violation and a missing DRC report each failed the ``drc`` item.

The new report lines found two faults in the flow as it stands. Home's detailed route has 106
supply pins without a net (``scan_out_buffer_*`` from scan stitching and ``sram_clock_buffer_*``
from home's clock script), because these cells are created after the power grid and only the
finishing stage connects supplies again. The same route has 8 unconstrained endpoints.

Not checked
-----------

With two clocks the checker's pulse rule is off, so glitches on clocks and resets and the clock
domain crossings are not checked here. The scan path is not checked, since ``scan_en`` is held at
0 and ``scan_out`` is removed. Behaviour before the reset and the values where the RTL gives x
are outside the claim. CI does not check the finishing and ECO stages.
