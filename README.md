# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The finished top level, run fdb_top-r18](runs/fdb_top-r18-finish.png)

The picture shows the finished top level of run fdb_top-r18, 1,050 x 345.33 um: the four caches in the north row, home in the south row, and the network strip between them with the host chains running west.

**Status: not signed off.** Rev A is implemented at full size at every level on an outline of 3.04 to 1 and taken to GDS, with hand-off views of both revisions. The partitions are signed off: `fdb_cache` and `fdb_home` each give SIGNOFF PASS in a whole sign-off run on cache r20 and home r21 (run signoff-r3). The top is not: its whole run on top r18 fails setup at the host streams, -37.3 ps at a host command input and -1.8 ps at one notification output, with 22 other checks passing; its DRC and levels checks had not finished when this landing was made; its mutant check meets 85% and failed only on an open row that said it did not, and its IR and power checks, run alone on the same database, pass at 0.92% and 316.4 mW (runs/signoff-r3.rst). Rev B is made by ECO on rev A's finished top (`make top-revb`): its clock tree matches rev A's cell by cell, it moves 2.37% of the top's cells, and its pipe inputs fit the 55% budgets in the flow's timer, but sign-off reads 327 of them up to 10.0 ps short; like rev A it misses the host stream budget. Every miss stands in `signoff/pending` with its figure and cause. Release 1.0 has not been made, because not every level passes. The RTL is frozen (below).

## Targets and results

Runs are recorded in [runs/](runs/): one table in `runs/runs.csv`, one record for each run that decided something, and the sign-off figures in `runs/signoff.csv`. The databases are cache r20, home r21 and top r18, all rebuilt from commit `c894590` on a machine that had lost the earlier builds; cache r20 and home r21 came out with the same cells and slack as before ([runs/outline-r1.rst](runs/outline-r1.rst), [runs/pipe-inputs-r1.rst](runs/pipe-inputs-r1.rst)). The sign-off runs are in [runs/signoff-r3.rst](runs/signoff-r3.rst). "Flow" figures come from the flow's own timer at the slow corner with derates on extracted wires.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Sign-off (`signoff run --record`, whole runs) | fdb_cache SIGNOFF PASS (28 checks), fdb_home SIGNOFF PASS (28 checks); fdb_top: slack fails, mutants fails on a stale open row, 22 checks pass, drc, ir, power, levels and goals not finished; rev B: slack open, 16 checks pass, the rest not run | signoff-r3 | cache and home signed off; top and rev B open |
| Setup / hold in sign-off, worst of both modes and three corners | cache +1.8 / +11.4 ps, home +1.6 / +6.1 ps, top -37.3 ps (host_cmd_tdata[44], 4 ends) and -1.8 ps at host_ntf_tdata[50] / +9.4 ps | signoff-r3 | top open: host streams |
| Power at the typical corner (SRAMs by their Liberty plus the locked allowance) | cache 43.0 mW, home 137.4 mW, top 316.4 mW with each partition at its own run's figure | signoff-r3 (the top's figure from a run of its power check alone) | within the locked limits; estimates, since the SRAM views are typical only |
| Static IR drop: 2% in a partition, 1% in the top, 3% per rail summed along a path | cache 1.28%, home 0.70%, top 0.92% (VDD, at home); summed 2.20% on VDD and 2.09% on VSS along the top and a cache (9.64% on r13 in signoff-r1) | signoff-r3 (the top's figure from a run of its ir check alone), make ir-sum | met |
| Mutants caught, at least 85% (control draw 70%) | cache 26 of 30 (86.7%) and 15 of 20; home 27 of 30 (90%) and 15 of 20; top 26 of 30 (86.7%) and 14 of 20 (70%) | signoff-r3 | met at every level; the top's run failed only on its open row, which said it missed and is now removed |
| DRC and LVS | cache and home: no marker outside the rules that stock blocks break too, LVS passes; top: LVS passes, DRC not finished | signoff-r3 | met at cache and home |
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
| Rev B: at most 3% of each level's standard cells added or moved | top 670 of 28,308 (2.37%: 670 moved, 8 of them also resized), partitions unchanged | make top-revb, make clock-compare | met |
| Rev B: clock tree cells and places frozen | 713, 1,768 and 1,420 clock cells and ports of top, home and cache unchanged with their sinks; insertion within 3.7 ps of rev A's | make clock-compare | met |
| Rev B: pipe budgets 55% | 327 pipe request inputs miss 55% by up to 10.0 ps in sign-off (pipe3_req_vlan[7]); the flow's timer gave at least +11.7 ps; `make check-revb-budgets` passes on the constraints | signoff-r3 (rev B's run ended by the out-of-memory killer after its slack check), make check-revb-budgets | open: the cache's 58% leaves the top 28.6 ps for a 45 ps port buffer and wire |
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
| `make signoff` | GDS of every level, `signoff run` at each level in turn, then the project's own checks |
| `make cache-finish`, `make home-finish`, `make top-finish` | A level through its finishing stage; any stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`) works the same way |
| `make cache-gds` (`-home`, `-top`) | The level's GDS, streamed from its finished DEF; the top's holds the partitions' |
| `make top-revb`, `make top-revb-gds` | Rev B's top by ECO on rev A's finished top, and its GDS |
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

CI (`.ci/run`, then `make ci`) runs `signoff run --only lock,design,bench,coverage,mutants` at each level while the partitions' flows run beside them, the flow at full size through the finishing stage at every level, `signoff run --early` on each placed level, the floorplan and scan check, the flow-results gate (`scripts/flow_results.py`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack that `signoff/pending` does not list) and the equivalence check of every level, each on four cores. The last landing's CI took 3,661 s, with the function checks and the flows one after the other, against the specification's aim of 30 minutes. CI was not run or timed in this round, because the sign-off runs needed the machine's cores and memory, so whether CI with its steps side by side meets the 30 minutes is not known. The same memory figures suggest that three function-check runs beside two flows may not fit in 47 GB; this has not been tried.

## Open items

The full list, with figures and causes, is `signoff/pending`. The main ones:

- Host streams at the top. Over the 520 um from home's pins to either edge, the notification outputs and `host_ntf_tready` together come about 16 ps short of the specification's 50%, whichever of the two takes the slack: -17.4 ps at home's `host_ntf_tready` pin in the flow (fdb_top-r18), -37.3 ps at `host_cmd_tdata[44]` and -1.8 ps at `host_ntf_tdata[50]` in sign-off (signoff-r3), and -43.2 ps at a host command input in flat timing. Seven chains and two clockings of home's output flops were tried; the wide wires that came closest break the deck's M6 rules ([runs/host-streams-r1.rst](runs/host-streams-r1.rst)). Rev B misses the same budget at its east pins.
- Rev B's pipe inputs. In sign-off, 327 request inputs of the four pipes miss 55% by up to 10.0 ps (pipes 2 and 3 worst), because the caches close their pipe ports at 58% and the top's input wire and port buffer take about 45 ps of the 28.6 ps left. The flow's timer gave the same inputs at least +11.7 ps; the 21.7 ps between the two timers has not been traced. A cache ECO to about 62% has not been made ([runs/signoff-r3.rst](runs/signoff-r3.rst)).
- Home's clock skew in flat timing is 60.4 ps against 60 ps, set by the clock pin of one SRAM in shard 0 (`make clock-tree`); moving that SRAM's clock buffer halfway to its feed made home's tree later and was not kept.
- Mutant survivors: every level meets 85% (cache 26, home 27, top 26 of 30), but the survivors listed in runs/signoff-r3.rst have no catching test yet.
- Global routing still overflows against the adjusted capacity: 43 tracks in a cache, 75 in home and 1,427 at the top (638 on r17), mostly where the top's network logic meets the host chains' first cells in the middle of the band. Detailed routing ends with no violation at every level.
- The sign-off figures come from whole runs made level by level from the working tree after a rebuild from commit `c894590`'s flow (runs/signoff-r3.rst), not from one `make signoff` of a clean checkout, which has not been run. Three runs side by side, or two beside the flat timing check, exhaust the machine's 47 GB: the out-of-memory killer ended the top's run twice and rev B's once in this round. Rev B's whole sign-off has not been made. The top's rows in `runs/signoff.csv` are still those of signoff-r1 on top r13, since its run on r18 had not finished.
- The flow's timer reports 10 unconstrained ends at the top, the partitions' `rst_n` and `ring_rst_n` pins, which their views give no timing check; sign-off's own constrained check bounds them.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge uses constant part-selects; any new variable part-select write can bring the fault back.
