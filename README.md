# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The finished top level, run fdb_top-r21](runs/fdb_top-r21-finish.png)

The picture shows the finished top level of run fdb_top-r21 on the mended RTL, 1,050 x 347.76 um: the four caches in the north row, home in the south row, and the network strip between them with the host chains running west.

**Status: not signed off.** The RTL was mended for a fault report (stale ports during a flush, learns and moves dropped while the notification stream flows, late aging under a learn load, and the learning lane's `src_known`). One `make signoff` from a clean checkout of commit `cfe2edb` (run signoff-r9, [runs/signoff-r9.rst](runs/signoff-r9.rst)) rebuilt every level and revision of the mended RTL to GDS. Its partitions met slack, DRC, LVS, power, IR, mutants and the locked goals, and failed three checks: sign-off's limit of 12 bench runs (at every level), a gate-level simulation stopped by a new overflow assertion before reset, and a scan input without a buffer in the cache. Each of the three is mended in a later commit, which no sign-off has run on yet. The top's run met slack (+12.1 ps) and every check but the bench-run limit and the partitions' verdicts. Rev B's top and the project's own checks of that run are not recorded here. On the trial layout faults-t3 of the same RTL ([runs/faults-r1.rst](runs/faults-r1.rst)) the top's sign-off timing had missed by 14.6 ps at the notification outputs, flat timing of rev B missed by 14.2 ps at `host_ntf_tready`, and the clock-tree check missed home's skew (61.6 ps) and the block's (122.0 ps). Release 1.0 is commit `a2942c8`, on the RTL before the mends: one `make signoff` from a clean checkout of it (run signoff-r8, [runs/signoff-r8.rst](runs/signoff-r8.rst)) gave SIGNOFF PASS at every level of both revisions, and the second table gives its figures. Rev B is made by ECO on rev A's finished databases: the top moves its host stream pins to the east edge, and the cache takes the spare hold buffers off its pipe inputs, with every clock tree cell and place unchanged. Every open item stands in `signoff/pending` with its figure and cause.

## Mended RTL

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Bench | 13 passed, 0 failed (58.3 s of runs), the fault report's cases included: flush_moves, aging_load_learns (the aging-load case and then the learns cases in one run) and aging_load at MCAM_ENTRIES 48, each failing on release 1.0's RTL | make bench on commit `ae6417c` | met |
| Sign-off | fdb_cache SIGNOFF FAIL (25 passed; design, gatesim, electrical), fdb_home SIGNOFF FAIL (27 passed; design), fdb_cache_revb SIGNOFF FAIL (26 passed; design, gatesim, electrical), fdb_top SIGNOFF FAIL (27 passed; design, levels) | signoff-r9, commit `cfe2edb` | each failure mended after the run, not yet signed off |
| Setup / hold in sign-off | cache +5.6 / +11.5 ps, home +0.5 / +7.5 ps, top +12.1 / +10.4 ps (notification outputs +13.6 ps), rev B's cache +0.4 / +11.5 ps | signoff-r9 | met |
| Power, IR, mutants | cache 43.3 mW, 1.54%, 90% and 90%; home 137.6 mW, 0.57%, 93.3% and 80%; top 317.7 mW, 0.92%, 86.7% and 75% | signoff-r9 | met; power and IR are estimates |
| Setup and hold after routing (flow) | cache +4.2 / +9.7 ps, home +0.3 / +8.9 ps, top -15.5 / +11.0 ps; rev B: cache +3.7 / +9.7 ps, top -27.7 / +10.4 ps | fdb_cache-r22, fdb_home-r23, fdb_top-r21, revb-r6, on commit `debdc4e` | top open at the notification outputs |
| Cells as routed | cache 75,682, home 112,764, top 28,684 | fdb_cache-r22, fdb_home-r23, fdb_top-r21 | as release 1.0, over the estimates |
| Outline area (locked goals) | cache 42,188 um², home 116,364 um² (1,036 x 112.32 um, its height fixed by the locked 116,500 um²), top 365,148 um² (1,050 x 347.76 um) | fdb_home-r23, fdb_top-r21; goals check in signoff-r9 for the partitions | met |
| Rev B: at most 3% of each level's standard cells | cache 972 of 75,682 (1.28%), top 670 of 28,684 (2.34%) | revb-r6 | met |
| Flat timing, both revisions | rev A +3.2 ps setup (SS func), +8.0 ps hold (FF); rev B -14.2 ps setup at `host_ntf_tready` | make flat-timing, make flat-timing-revb on trial faults-t3 | rev B open |

## Targets and results of release 1.0

Runs are recorded in [runs/](runs/): one table in `runs/runs.csv`, one record for each run that decided something, and the sign-off figures in `runs/signoff.csv`. Rev A's databases are cache r20 and home r21, rebuilt in this round with the same checksums as those built from commit `c894590` ([runs/outline-r1.rst](runs/outline-r1.rst), [runs/pipe-inputs-r1.rst](runs/pipe-inputs-r1.rst)), and top r19 (commit `3c275ba`, [runs/host-streams-r2.rst](runs/host-streams-r2.rst)); rev B's are the cache of run revb-r3 and the top of run revb-r4. The clean-checkout run signoff-r8 of commit `a2942c8` rebuilt all of them with the same cell counts and flow figures, and every sign-off figure below comes from it unless the row names another run; earlier whole runs of the same databases are in [runs/signoff-r5.rst](runs/signoff-r5.rst) and [runs/signoff-r7.rst](runs/signoff-r7.rst). "Flow" figures come from the flow's own timer at the slow corner with derates on extracted wires.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Sign-off (`make signoff`, `signoff run --record` at each level, one clean checkout) | fdb_cache SIGNOFF PASS (28 checks), fdb_home SIGNOFF PASS (28), fdb_top SIGNOFF PASS (29, levels included); rev B: fdb_cache_revb SIGNOFF PASS (29), fdb_top_revb SIGNOFF PASS (30, frozen and goals included) | signoff-r8, commit `a2942c8` | every level of both revisions passes |
| Setup / hold in sign-off, worst of both modes and three corners | cache +1.8 / +11.4 ps, home +1.6 / +6.1 ps, top +8.8 ps (host_ntf_tdata[0]) / +7.9 ps; rev B: cache +6.2 / +11.4 ps, top +6.6 ps (at home's host_ntf_tready) / +7.8 ps | signoff-r8 | met at every level |
| Power at the typical corner (SRAMs by their Liberty plus the locked allowance) | cache 42.8 mW, home 137.1 mW, top 315.6 mW (rev B 315.5 mW) with each partition at its own run's figure; rev B's cache 42.8 mW | signoff-r8 | within the locked limits; estimates, since the SRAM views are typical only |
| Static IR drop: 2% in a partition, 1% in the top, 3% per rail summed along a path | cache 1.28%, home 0.70%, top 0.92% (VDD, at home), rev B's top 0.92%, rev B's cache 1.28%; summed 2.20% on VDD and 2.09% on VSS along the top and a cache, in both revisions (9.64% on r13 in signoff-r1) | signoff-r8, make ir-sum in signoff-r8 | met |
| Mutants caught, at least 85% (control draw 70%) | cache 29 of 30 (96.7%) and 18 of 20; home 28 of 30 and 17 of 20; top 26 of 30 (86.7%) and 16 of 20 (80%); rev B's cache 29 and 18 and rev B's top 26 and 16, all with the bench of commit `c1f6e53` | signoff-r8, [runs/mutants-r2.rst](runs/mutants-r2.rst) | met at every level |
| DRC and LVS | cache, home and rev B's cache: no marker outside the rules that stock blocks break too, LVS passes; top r19: the same, on 735 of its 3,675 windows; rev B's top: the same | signoff-r8 | met at every level |
| Setup and hold after routing (flow) | cache +0.1 / +12.0 ps, home +0.5 / +3.2 ps, top -15.2 / +7.6 ps, rev B's top +5.2 / +7.6 ps | fdb_cache-r20, fdb_home-r21, fdb_top-r19, revb-r4 | top: the flow's timer reads the host outputs about 20 ps worse than sign-off, which meets them ([runs/host-streams-r2.rst](runs/host-streams-r2.rst)) |
| Flat timing across the levels, both modes, SS and FF | setup +4.3 ps (SS func), hold +6.2 ps (FF); shift passes | make flat-timing in signoff-r8 | met |
| Clock insertion at most 640 ps from the pin | 465.5 to 569.4 ps (SS, clk), 472.1 to 535.8 ps (ring_clk) | make clock-tree in signoff-r8 | met |
| Skew at most 120 ps across the block, 60 ps in a partition | 103.9 ps; 55.3 ps (caches), 60.4 ps (home, one SRAM clock pin) | make clock-tree in signoff-r8 | block met; home open by 0.4 ps after three attempts |
| Outline near 3:1, 62% utilization per partition, channels at most 12 um | 1,050 x 345.33 um (3.04:1); cache 62.1%, home 62.7%; channels 11.888 um | make check-targets in signoff-r8 (36 of 36) | met |
| Outline area (locked goals) | cache 42,188 um², home 114,405 um², top 362,597 um² | fdb_cache-r20, fdb_home-r21, fdb_top-r19 | met |
| Edges: pipes north above their caches, ring south, host west (rev B east) | every pin group on its edge | make check-targets, rev B's ECO | met |
| SLVT at most 25% of cells | cache 6.8%, home 13.0%, top 11.7%, block 8.6% | make check-targets in signoff-r8 | met |
| Scan chains, each shifting | 907/908, 921/922 and 992/993 flops; every chain passes all ones, all zeros and a walking one | make check-floorplan (66 of 66), make scan-shift, both in signoff-r8 | met |
| Hold cells from repair | 1,545 per cache, 5,538 in home, 274 in the top (from 10,154, 15,289 and 7,272) | fdb_cache-r20, fdb_home-r21, fdb_top-r19 ([runs/scan-order-r1.rst](runs/scan-order-r1.rst), [runs/pipe-inputs-r1.rst](runs/pipe-inputs-r1.rst)) | chains ordered along the tree; no delay cell on a pipe input |
| No control output unknown after reset | every valid, ready and tlast known in 5,051 clk cycles | make sim-fourstate in signoff-r8 | met |
| Cells per cache about 58,000 | 75,183 routed, MCAM_ENTRIES 8 | fdb_cache-r20 | over: 8 is the least accepted depth |
| Cells in home about 62,000 | 107,497 routed | fdb_home-r21 | over; plan corrected in doc/plan.rst |
| 72 SRAMs | 4 x 8 + 40 as placed | all levels | met |
| Rev B: at most 3% of each level's standard cells added or moved | top 672 of 27,809 (2.42%: 2 added, 670 moved, 1 resized); cache 1,402 of 75,183 (1.86%: 635 added, 767 removed); home unchanged | make top-revb, make cache-revb, make clock-compare in signoff-r8 | met |
| Rev B: clock tree cells and places frozen | 739, 1,768 and 1,420 clock cells and ports of top, home and cache unchanged with their sinks; latest insertion within 1.8 ps of rev A's at every scope | make clock-compare in signoff-r8 (fails only on home's skew, as rev A does) | met |
| Rev B: pipe budgets 55% | every pipe input and output meets 55% in sign-off, the closest pipe3_rsp_ready at +15.1 ps (signoff-r5, on the same database); `make check-revb-budgets` passes on the constraints | signoff-r8 (slack passes), make check-revb-budgets in signoff-r8 | met |
| Protocol models | both pass; 11 plan variants fail as expected | doc/protocol_models.rst | met |

## RTL freeze

The RTL was frozen at commit `23f557f`. From then on an RTL change needs a reason from a report, a review or a failing test, cited in its commit message. doc/plan.rst says the same. The mends of the fault report changed `rtl/` in commits `cd353e3`, `e6d312b`, `9fd2884`, `c730bbc`, `adbd6d8` and `1bfafc5`, each citing it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fdb_pkg` holds the sizing parameter `MCAM_ENTRIES` and the message formats; `rtl/macros/` holds the SRAM models |
| `tb/` | The self-checking top-level testbench and its reference model; `tb/scan/` the scan shift bench |
| `model/` | Murphi models of the protocol and the pipelines |
| `constraints/` | SDC per level and mode (`NAME.func.sdc`, `NAME.shift.sdc`) |
| `flow/` | The Tcl flow library (`flow/lib/`), the GDS stream script, and each level's setup, floorplan, power grid, clock and ECO scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which step each runs ([tools/README.rst](tools/README.rst)) |
| `scripts/` | CI, the testbench runner, the project's own checks (floorplan, targets, legality, flat timing, clock tree, scan shift, IR sum), the flow-results gate and the design list generator |
| `tests/cases/` | Bad inputs that show the project's own checks failing |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations; `signoff/*.limits.toml` are the locked targets, `signoff/pending` the open items |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [protocol models](doc/protocol_models.rst) |
| `runs/` | Run table, run records, sign-off figures (`runs/signoff.csv`) and layout pictures |

The JSON design descriptions are generated: `python3 scripts/design_lists.py` rewrites their file lists from `rtl/`.

## Using it

You need the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and is not part of this repository, the four tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout with its Python module, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Make `build/` a link to a folder outside the checkout if you want builds to survive a fresh clone.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything CI runs (below) |
| `make signoff` | GDS of every level and revision, `signoff run` at each level of rev A and at rev B's cache and top (the partitions two at a time at four jobs, each top alone at ten, as the machine's 47 GB allow), then the project's own checks; signoff-r8 took 3 hours 46 minutes |
| `make cache-finish`, `make home-finish`, `make top-finish` | A level through its finishing stage; any stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`) works the same way |
| `make cache-gds` (`-home`, `-top`) | The level's GDS, streamed from its finished DEF; the top's holds the partitions' |
| `make top-revb`, `make top-revb-gds`, `make top-revb-views` | Rev B's top by ECO on rev A's finished top, its GDS and its views |
| `make cache-revb`, `make cache-revb-gds`, `make cache-revb-views` | Rev B's cache by ECO on rev A's finished cache, its GDS and its views, which rev B's top reads |
| `make clock-compare`, `make check-revb-budgets` | Rev B's clock tree and disturbance against rev A's; rev B's port budgets in its constraints |
| `make handoff` | GDS, LEF, Liberty at every corner, netlist, SPEF and SDC of every level in `build/handoff`, with a checksum manifest |
| `make bench` | Every run of the top-level testbench, ending with "N passed, N failed" |
| `make check-floorplan`, `make check-targets`, `make check-legal` | Floorplan and scan targets of the placed levels; outline, utilization, channels, SLVT and pin sides of the finished ones; placement legality |
| `make flat-timing`, `make flat-timing-revb`, `make clock-tree` | Flat timing of the whole block in rev A and in rev B, and rev A's clock insertion and skew, at both corners |
| `make scan-shift`, `make sim-fourstate` | Shift through every chain of the final netlists; the four-state control check |
| `make ir-sum` | The static drop per rail summed over the levels, from the sign-off reports |
| `make equiv-cache` (`-home`, `-top`) | Proves the level's last netlist equal to its RTL |
| `make model` | The Murphi models (needs the Debian package rumur), outside CI |
| `signoff run signoff/NAME.toml` | Sign-off of one level; only SIGNOFF PASS is signed off |

Each check that the project writes has been seen to fail on a bad input (`make check-targets-bad`, `make check-legal-bad`, `make clock-compare-bad`, `make flow-results-bad`, and the cases in runs/scan_shift-r1.rst and runs/flat_timing-r1.rst).

CI (`.ci/run`, then `make ci`) runs `signoff run --only lock,design,bench,coverage,mutants` at each level while the partitions' flows run beside them, the flow at full size through the finishing stage at every level, `signoff run --early` on each placed level, the floorplan and scan check, the flow-results gate (`scripts/flow_results.py`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack that `signoff/pending` does not list, and on a listed item whose figure is worse than its row's or whose failing ends are others than those the row names) and the equivalence check of every level. In the local run ci-r1 ([runs/signoff-r4.rst](runs/signoff-r4.rst)) the top's mutant check alone took 1,794 s on four cores and ran by itself for its last 14 minutes, so CI gives the top's function checks eight cores and the partitions' three (commit `cd1ca8a`). With that split, CI passed in 1,368 s on the landing of commit `82ed95b`, within the specification's aim of 30 minutes (1,800 s). CI also runs `make bench`, whose depth-48 build sign-off's bench check does not make.

## Open items

The full list, with figures and causes, is `signoff/pending`. The main ones:

- The mended RTL is not signed off: `make signoff` has not run to its end on it, so its mutant, gate-level, power, IR, DRC and LVS figures are not known yet.
- The host stream ends have little margin between the two revisions. Home's notification output flops launch the outputs toward the west edge in rev A and capture `host_ntf_tready` from the east edge in rev B, so moving those flops' clock trades one against the other. The top of signoff-r9 met the outputs by 13.6 ps in sign-off, but on trial faults-t3 of the same RTL sign-off missed them by 14.6 ps, and flat timing of rev B missed `host_ntf_tready` by 14.2 ps there. On release 1.0's databases flat timing of rev B, first run in this round, missed by 4.0 ps at `host_cmd_tdata[55]` and `host_ntf_tready` once its `pipe_rsp_ready` miss was mended ([runs/faults-r1.rst](runs/faults-r1.rst)).
- The flow's timer and sign-off's disagree on the top's host outputs. On trial faults-t3 they took the top's reference register at 416.7 and 484.8 ps and the west chain at 255 and 298 ps. On release 1.0 the flow read -15.2 ps where sign-off met 8.8 ps, and the database extracted as sign-off extracts it reproduced sign-off's ends ([runs/host-streams-r2.rst](runs/host-streams-r2.rst), [runs/revb-r3.rst](runs/revb-r3.rst)).
- Home's clock skew: 61.6 ps at the slow corner and 60.3 ps at the fast one on trial faults-t3 (60.4 and 60.3 ps on release 1.0), against 60 ps, set by the clock pin of one SRAM in shard 0 whose buffer hangs 91 um from its feed net. The block's skew came to 122.0 ps at the slow corner there, against 120 ps. Five attempts have missed on release 1.0's databases ([runs/pipe-inputs-r1.rst](runs/pipe-inputs-r1.rst), [runs/signoff-r7.rst](runs/signoff-r7.rst), [runs/signoff-r8.rst](runs/signoff-r8.rst), [runs/faults-r1.rst](runs/faults-r1.rst)): anything that lightens or strengthens the feed nets also clocks their registers earlier, which home's request inputs cannot spare.
- `signoff run --release` has not been run, since the release bars admit no open item.
- Mutant survivors on release 1.0: every level met 85% ([runs/mutants-r2.rst](runs/mutants-r2.rst)). On the mended RTL, home's control mutants 97 and 103 still have no case that catches them in every shard or buffer entry ([runs/mutants-r3.rst](runs/mutants-r3.rst)). Of the top's survivors, mutant 21 is now caught by a case in the resets run, and mutants 1, 26 and 29 and control mutants 91 and 94 change no port in operation. The top's control mutants 96, 97 and 106 have not been looked at ([runs/mutants-r4.rst](runs/mutants-r4.rst)).
- The overflow of the home invalidation queue that the fault report found during a flush was not reproduced in simulation. Its mend rests on the room count and on the assertions that now stop a simulation on a push into a full queue, which no run has fired.
- Global routing still overflows against the adjusted capacity: 173 tracks in a cache, 65 in home and 222 at the top (runs fdb_cache-r22, fdb_home-r23, fdb_top-r21), on edges with free tracks. Detailed routing ends with no violation at every level ([runs/top-groute-r1.rst](runs/top-groute-r1.rst)).
- The flow's timer reports 10 unconstrained ends at the top, the partitions' `rst_n` and `ring_rst_n` pins, which their views give no timing check; sign-off's own constrained check bounds them.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge uses constant part-selects; any new variable part-select write can bring the fault back.
