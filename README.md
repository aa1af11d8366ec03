# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The finished top level, run fdb_top-r19](runs/fdb_top-r19-finish.png)

The picture shows the finished top level of run fdb_top-r18, 1,050 x 345.33 um: the four caches in the north row, home in the south row, and the network strip between them with the host chains running west.

**Status: not signed off.** Rev A is implemented at full size at every level on an outline of 3.04 to 1 and taken to GDS, with hand-off views of both revisions. The partitions are signed off: `fdb_cache` and `fdb_home` each give SIGNOFF PASS in a whole sign-off run on cache r20 and home r21 (run signoff-r3). The top is not: its whole run on top r18 fails setup at the host streams only, -37.3 ps at a host command input and -1.8 ps at one notification output, with every other check passing (run signoff-r4, in which its DRC and LVS pass and its levels check failed only on an open row that the run itself made stale, passing alone once the row was removed). Rev B is made by ECO on rev A's finished databases: the top moves its host stream pins to the east edge (2.37% of its cells moved), and the cache takes the spare hold buffers off its pipe request inputs (1.86% of its cells), with every clock tree cell and place unchanged (`make clock-compare`). Rev B's cache gives SIGNOFF PASS (`fdb_cache_revb`), and rev B's top now meets the 55% pipe budgets in sign-off and misses only the host stream budget, at two ends; its whole run was ended by the out-of-memory killer before its DRC finished, and its DRC, levels and goals checks then passed in runs of their own (signoff-r4). Every miss stands in `signoff/pending` with its figure and cause. Release 1.0 has not been made, because not every level passes. The RTL is frozen (below).

## Targets and results

Runs are recorded in [runs/](runs/): one table in `runs/runs.csv`, one record for each run that decided something, and the sign-off figures in `runs/signoff.csv`. Rev A's databases are cache r20, home r21 and top r18, rebuilt from commit `7eac6a6` with the same checksums as those built from commit `c894590` ([runs/outline-r1.rst](runs/outline-r1.rst), [runs/pipe-inputs-r1.rst](runs/pipe-inputs-r1.rst)); rev B's are those of run revb-r3 (commit `8968281`). The partitions' sign-off runs are in [runs/signoff-r3.rst](runs/signoff-r3.rst), the top's and rev B's in [runs/signoff-r4.rst](runs/signoff-r4.rst). "Flow" figures come from the flow's own timer at the slow corner with derates on extracted wires.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Sign-off (`signoff run --record`, whole runs) | fdb_cache SIGNOFF PASS (28 checks), fdb_home SIGNOFF PASS (28 checks), fdb_top: slack fails at the host streams, 27 checks pass, DRC and LVS included, and levels failed only on its stale open row and passes alone; rev B: fdb_cache_revb SIGNOFF PASS (29 checks), fdb_top_revb: slack fails at two host ends, 27 checks pass, sdc failed on a stale entry since corrected, the run was killed before drc, levels and goals, which pass alone | signoff-r3 (cache, home), signoff-r4 (top, rev B) | cache, home and rev B's cache signed off; top and rev B's top open |
| Setup / hold in sign-off, worst of both modes and three corners | cache +1.8 / +11.4 ps, home +1.6 / +6.1 ps, top -37.3 ps (host_cmd_tdata[44], 4 ends) and -1.8 ps at host_ntf_tdata[50] / +9.4 ps; rev B: cache +6.2 / +11.4 ps, top -33.5 ps (host_ntf_tready) and -9.8 ps (host_cmd_tdata[4]) | signoff-r3, signoff-r4 | top open: host streams |
| Power at the typical corner (SRAMs by their Liberty plus the locked allowance) | cache 43.0 mW, home 137.4 mW, top 316.3 mW with each partition at its own run's figure; rev B's cache 42.99 mW | signoff-r3, signoff-r4 | within the locked limits; estimates, since the SRAM views are typical only |
| Static IR drop: 2% in a partition, 1% in the top, 3% per rail summed along a path | cache 1.28%, home 0.70%, top 0.92% (VDD, at home), rev B's cache 1.28% and top 0.92%; summed 2.20% on VDD and 2.09% on VSS along the top and a cache (9.64% on r13 in signoff-r1) | signoff-r3, signoff-r4, make ir-sum | met |
| Mutants caught, at least 85% (control draw 70%) | cache 26 of 30 (86.7%) and 15 of 20; home 27 of 30 (90%) and 15 of 20; top 26 of 30 (86.7%) and 16 of 20 (80%, with the survivors' cases of commit `3e99cb2`); rev B's cache 26 and 15, rev B's top 26 and 14; with the survivors' cases in CI, cache 28 of 30 and 16 of 20, home 28 of 30 and 17 of 20 | signoff-r3, signoff-r4, ci-r1 | met at every level |
| DRC and LVS | cache, home and rev B's cache: no marker outside the rules that stock blocks break too, LVS passes; top: no marker outside the rules that stock blocks break too, on 735 of its 3,675 windows, LVS passes; rev B's top: the same, in a run of its DRC check alone | signoff-r3, signoff-r4 | met at every level |
| Setup and hold after routing (flow) | cache +0.1 / +12.0 ps, home +0.5 / +3.2 ps, top -17.4 / +9.8 ps | fdb_cache-r20, fdb_home-r21, fdb_top-r18 | top open: host streams ([runs/host-streams-r1.rst](runs/host-streams-r1.rst)) |
| Flat timing across the levels, both modes, SS and FF | setup -43.2 ps (SS func, 78 host stream ends), hold +6.2 ps (FF); shift passes | make flat-timing on r20, r21, r18 | open: host streams |
| Clock insertion at most 640 ps from the pin | 482.1 to 573.6 ps (SS, clk), 477.0 to 511.7 ps (ring_clk) | make clock-tree on r20, r21, r18 | met |
| Skew at most 120 ps across the block, 60 ps in a partition | 91.5 ps; 55.3 ps (caches), 60.4 ps (home, one SRAM clock pin) | make clock-tree | block met, home open by 0.4 ps |
| Outline near 3:1, 62% utilization per partition, channels at most 12 um | 1,050 x 345.33 um (3.04:1); cache 62.1%, home 62.7%; channels 11.888 um | make check-targets (36 of 36) | met |
| Outline area (locked goals) | cache 42,188 um², home 114,405 um², top 362,597 um² | fdb_cache-r20, fdb_home-r21, fdb_top-r18 | met |
| Edges: pipes north above their caches, ring south, host west (rev B east) | every pin group on its edge | make check-targets, rev B's ECO | met |
| SLVT at most 25% of cells | cache 6.8%, home 13.0%, top 11.4%, block 8.6% | make check-targets | met |
| Scan chains, each shifting | 907/908, 921/922 and 992/993 flops; every chain passes all ones, all zeros and a walking one | make check-floorplan (66 of 66), make scan-shift | met |
| Hold cells from repair | 1,545 per cache, 5,538 in home, 846 in the top (from 10,154, 15,289 and 7,272) | fdb_cache-r20, fdb_home-r21, fdb_top-r18 ([runs/scan-order-r1.rst](runs/scan-order-r1.rst), [runs/pipe-inputs-r1.rst](runs/pipe-inputs-r1.rst)) | chains ordered along the tree; no delay cell on a pipe input |
| No control output unknown after reset | every valid, ready and tlast known in 5,051 clk cycles | make sim-fourstate | met |
| Cells per cache about 58,000 | 75,183 routed, MCAM_ENTRIES 8 | fdb_cache-r20 | over: 8 is the least accepted depth |
| Cells in home about 62,000 | 107,497 routed | fdb_home-r21 | over; plan corrected in doc/plan.rst |
| 72 SRAMs | 4 x 8 + 40 as placed | all levels | met |
| Rev B: at most 3% of each level's standard cells added or moved | top 670 of 28,308 (2.37%: 670 moved, 7 of them also resized); cache 1,402 of 75,183 (1.86%: 635 added, 767 removed); home unchanged | make top-revb, make cache-revb, make clock-compare; sign-off goals 2.37% and 0.84% (added and moved only) | met |
| Rev B: clock tree cells and places frozen | 713, 1,768 and 1,420 clock cells and ports of top, home and cache unchanged with their sinks; latest insertion within 3.7 ps of rev A's at every scope | make clock-compare (fails only on home's skew, as rev A does) | met |
| Rev B: pipe budgets 55% | every pipe input and output meets 55% in sign-off, the closest pipe3_rsp_ready at +0.7 ps; `make check-revb-budgets` passes on the constraints | signoff-r4, make check-revb-budgets ([runs/revb-r3.rst](runs/revb-r3.rst)) | met |
| Protocol models | both pass; 11 plan variants fail as expected | doc/protocol_models.rst | met |

## RTL freeze

The RTL is frozen at commit `23f557f`, the last commit that changed `rtl/`. From then on an RTL change needs a reason from a report, a review or a failing test, cited in its commit message. doc/plan.rst says the same.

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
| `make signoff` | GDS of every level and revision, `signoff run` at each level of rev A and at rev B's cache and top in turn, then the project's own checks |
| `make cache-finish`, `make home-finish`, `make top-finish` | A level through its finishing stage; any stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`) works the same way |
| `make cache-gds` (`-home`, `-top`) | The level's GDS, streamed from its finished DEF; the top's holds the partitions' |
| `make top-revb`, `make top-revb-gds`, `make top-revb-views` | Rev B's top by ECO on rev A's finished top, its GDS and its views |
| `make cache-revb`, `make cache-revb-gds`, `make cache-revb-views` | Rev B's cache by ECO on rev A's finished cache, its GDS and its views, which rev B's top reads |
| `make clock-compare`, `make check-revb-budgets` | Rev B's clock tree and disturbance against rev A's; rev B's port budgets in its constraints |
| `make handoff` | GDS, LEF, Liberty at every corner, netlist, SPEF and SDC of every level in `build/handoff`, with a checksum manifest |
| `make bench` | Every run of the top-level testbench, ending with "N passed, N failed" |
| `make check-floorplan`, `make check-targets`, `make check-legal` | Floorplan and scan targets of the placed levels; outline, utilization, channels, SLVT and pin sides of the finished ones; placement legality |
| `make flat-timing`, `make clock-tree` | Flat timing of the whole block, and clock insertion and skew, at both corners |
| `make scan-shift`, `make sim-fourstate` | Shift through every chain of the final netlists; the four-state control check |
| `make ir-sum` | The static drop per rail summed over the levels, from the sign-off reports |
| `make equiv-cache` (`-home`, `-top`) | Proves the level's last netlist equal to its RTL |
| `make model` | The Murphi models (needs the Debian package rumur), outside CI |
| `signoff run signoff/NAME.toml` | Sign-off of one level; only SIGNOFF PASS is signed off |

Each check that the project writes has been seen to fail on a bad input (`make check-targets-bad`, `make check-legal-bad`, `make clock-compare-bad`, and the cases in runs/scan_shift-r1.rst and runs/flat_timing-r1.rst).

CI (`.ci/run`, then `make ci`) runs `signoff run --only lock,design,bench,coverage,mutants` at each level while the partitions' flows run beside them, the flow at full size through the finishing stage at every level, `signoff run --early` on each placed level, the floorplan and scan check, the flow-results gate (`scripts/flow_results.py`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack that `signoff/pending` does not list) and the equivalence check of every level, each on four cores. The CI run before this round took 2,200 s and failed one step: the cache's early check could not read its placement DEF, which held the soft, density-limited blockages of the cache's channels in a form that the DEF reader rejects. The flow now writes every stage's DEF without them (commit `7eac6a6`). A local run of `.ci/run` on a fresh clone of commit `a6a4c4c`, with `HOME` unset and the machine otherwise idle, passed all 14 steps in 1,798 s, inside the specification's aim of 30 minutes by 2 s; the top's function checks, lock to mutants, took 1,796 s of it and set the total (run ci-r1 in [runs/signoff-r4.rst](runs/signoff-r4.rst)). On a loaded machine the same steps took 2,190 s, so the margin is thin.

## Open items

The full list, with figures and causes, is `signoff/pending`. The main ones:

- Host streams at the top. Over the 520 um from home's pins to either edge, the notification outputs and `host_ntf_tready` together come about 16 ps short of the specification's 50% in the flow's timer, whichever of the two takes the slack: -17.4 ps at home's `host_ntf_tready` pin in the flow (fdb_top-r18), -37.3 ps at `host_cmd_tdata[44]` and -1.8 ps at `host_ntf_tdata[50]` in sign-off (signoff-r4), and -43.2 ps at a host command input in flat timing. Seven chains and two clockings of home's output flops were tried; the wide wires that came closest break the deck's M6 rules ([runs/host-streams-r1.rst](runs/host-streams-r1.rst)). Rev B misses the same budget at its east pins, -33.5 ps at `host_ntf_tready` and -9.8 ps at `host_cmd_tdata[4]`.
- The flow's timer reads the top about 8 ps more optimistic than sign-off. Every register clock pin of the top arrives 5.3 to 10.6 ps later in sign-off, which moves the reference of every port budget; with sign-off's parasitics read in, the flow's timer gives sign-off's figures, so the two extractions of the same layout differ (7.1% less capacitance and 1.3% more resistance in sign-off's), for a reason not yet traced ([runs/revb-r3.rst](runs/revb-r3.rst)).
- Home's clock skew in flat timing is 60.4 ps against 60 ps, set by the clock pin of one SRAM in shard 0 (`make clock-tree`); moving that SRAM's clock buffer halfway to its feed made home's tree later and was not kept.
- Mutant survivors: every level meets 85%. The bench now catches eight of the cache's and home's survivors and four more are argued equivalent, but cache mutant 4, which was caught before, survives the changed runs, cache control mutant 93 survives its new case, and home mutant 23 and the top's eight survivors have no catching test yet (runs/signoff-r4.rst). The partitions' and rev B's whole-run mutant checks ran before these cases.
- Global routing still overflows against the adjusted capacity: 43 tracks in a cache, 75 in home and 1,427 at the top (638 on r17), mostly where the top's network logic meets the host chains' first cells in the middle of the band. Detailed routing ends with no violation at every level.
- The sign-off figures come from whole runs made level by level from the working tree (runs/signoff-r3.rst, runs/signoff-r4.rst), not from one `make signoff` of a clean checkout, which has not been run. Two top-level runs side by side exhaust the machine's 47 GB: the out-of-memory killer ended rev A's top once and rev B's top once in this round, so rev B's top has no whole-run record: its checks passed in that run or in runs of single checks, apart from the host stream slack.
- The flow's timer reports 10 unconstrained ends at the top, the partitions' `rst_n` and `ring_rst_n` pins, which their views give no timing check; sign-off's own constrained check bounds them.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge uses constant part-selects; any new variable part-select write can bring the fault back.
