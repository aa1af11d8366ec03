# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The finished top level, run fdb_top-r13](runs/fdb_top-r13-finish.png)

The picture shows the finished top level of run fdb_top-r13: the four caches in the north row, home in the south row, and the network strip between them with the host repeater chains running west. The placed cache of run fdb_cache-r10 is in [runs/fdb_cache-r10-place.png](runs/fdb_cache-r10-place.png).

**Status: not signed off.** Rev A is implemented at full size at every level and taken to GDS, with hand-off views. Each level has had a whole sign-off run in both modes. The cache gives **SIGNOFF PASS** (run signoff-r2, on the final testbench); home FAILS on a 6.1 ps shift-mode hold miss and on eight shift exceptions that match no path, and the top FAILS on the items listed below. Every miss stands in `signoff/pending` with its figure. The RTL is frozen (below). Rev B is built by ECO on rev A's routed top (run [revb-r1](runs/revb-r1.rst)): its host pins are on the east edge, its clock tree matches rev A's cell by cell, it moves 1.71% of the top's cells, and its partial sign-off passes lock, placement, frozen, slack and routing and fails on rev A's two electrical misses. Its whole sign-off has not been run.

## Targets and results

Runs are recorded in [runs/](runs/), one table in `runs/runs.csv` and one record for each run that decided something. The routed databases are cache r15, home r15 and top r13 ([runs/fdb_final-r2.rst](runs/fdb_final-r2.rst), whose r14 and r12 differ from them by the slew repair and the repeater spacing); the whole sign-off runs are in [runs/signoff-r1.rst](runs/signoff-r1.rst) and, for the cache's passing run, [runs/signoff-r2.rst](runs/signoff-r2.rst). "Flow" figures come from the flow's own timer at the slow corner with derates on extracted wires.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Hit packets per 1,000 cycles, four pipes, all hits: at least 8,000 | 8,000 | signoff-r1, bench test=workload | met |
| Hit latency without contention: at most 7 cycles | 7 | signoff-r1, bench test=workload | met |
| Setup and hold after routing (flow) | cache +1.0 / +2.0 ps, home +4.7 / +2.8 ps, top -5.4 / +7.9 ps | cache r15, home r15, top r13 | top open by 5.4 ps (one output) |
| Whole sign-off run | cache SIGNOFF PASS; home and top FAIL (listed below) | signoff-r2, signoff-r1 | cache met |
| Sign-off slack, func and shift, SS, TT and FF | cache: 42 of 42, setup +1.9 ps, hold +2.1 ps; home: 41 of 42, hold -6.1 ps (shift, FF); top: passes on the partitions' views | signoff-r1 | cache met, home open |
| Flat timing across the levels, both modes, SS and FF | setup -1.9 ps (SS func, 2 ends at home's chain inputs), hold +2.0 ps (FF) | make flat-timing on r15, r15, r13 | open |
| Clock insertion at most 640 ps from the pin | 457.9 to 550.9 ps (SS, clk), 505.0 to 562.9 ps (ring_clk) | make clock-tree on r15, r15, r13 | met |
| Skew at most 120 ps across the block, 60 ps in a partition | 93.0 ps; 47.6 ps (caches), 54.2 ps (home) | make clock-tree | met |
| Router violations | 0 at every level; sign-off's routing check passes | r15, r15, r13; signoff-r1 | met |
| DRC and LVS | cache and home pass (drc on a fifth of the windows, as the command runs it); top: 261 DRC markers along the wide host wires and 27 LVS shorts | signoff-r1 | top open |
| Static IR drop 3% per rail, summed over the levels | cache 1.41%, home 0.71%, top 8.36%; 9.64% along the top and a cache | signoff-r1, make ir-sum | open: the top's grid feeds home poorly |
| Power (workload, typical corner) | block 512.7 mW: cache 65.9 mW each, home 243.0 mW (SRAMs 47.8 and 230.3 mW by their Liberty) | signoff-r1 | estimate: typical-only SRAM views |
| Utilization 62% per partition | cache 63.2%, home 63.0% | make check-targets | met |
| Outline near 3:1, channels at most 12 um | 950 x 375.30 um (2.53:1); channels 11.928 um | make check-targets | channels met, outline open |
| SLVT at most 25% of cells | cache 5.1%, home 13.8%, top 7.7%, block 7.3% | make check-targets | met |
| Scan chains of about 1,000 cells, each shifting | 907/908, 921/922 and 992/993 flops; every chain passes all ones, all zeros and a walking one | make check-floorplan, make scan-shift | met |
| No control output unknown after reset | every valid, ready and tlast known in 5,051 clk cycles | make sim-fourstate | met |
| Coverage 90% of lines and branches | passes at every level | signoff-r1 | met |
| Mutants: 26 of 30 and 14 of 20 caught | cache 26 of 30 (24 in signoff-r1), home 25 of 30, top 22 of 30; every control draw passes | signoff-r2, signoff-r1 | cache met, home and top open |
| Equivalence of the final netlist with the RTL | proved at every level by sign-off's equiv and rtl checks | signoff-r1 | met |
| Cells per cache about 58,000 | 63,056 synthesized, 82,884 routed, MCAM_ENTRIES 8 | cache r15 | over: 8 is the least accepted depth |
| Cells in home about 62,000 | 83,613 synthesized, 115,780 routed | home r15 | over; plan corrected in doc/plan.rst |
| 72 SRAMs | 4 x 8 + 40 as placed | all levels | met |
| Protocol models | both pass; 11 plan variants fail as expected | doc/protocol_models.rst | met |
| Rev B: at most 3% of each level's standard cells added or moved | top 536 moved of 31,359 (1.71%), partitions unchanged | revb-r1, make clock-compare | met |
| Rev B: clock tree cells and places frozen | 708, 1,645 and 1,200 clock cells and ports of top, home and cache unchanged with their sinks; insertion within 2.9 ps of rev A's | revb-r1, make clock-compare | met |
| Rev B: pipe budgets 55% | top setup +26.7 ps, hold +7.4 ps in sign-off's slack check on the partitions' views | revb-r1 | met at the top |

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

CI (`.ci/run`, then `make ci`) runs `signoff run --only lock,design,bench,coverage,mutants` at each level, the flow at full size through the finishing stage at every level, `signoff run --early` on each placed level, the floorplan and scan check, the flow-results gate (`scripts/flow_results.py`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack that `signoff/pending` does not list) and the equivalence check of every level. It takes over an hour on this machine, most of it in the top's mutant check, against the specification's aim of 30 minutes.

## Open items

The full list, with figures, is `signoff/pending`. The main ones:

- Home's shift-mode hold misses by 6.1 ps at 11 request inputs. Counting the top's 20 ps of clock to output there, as functional mode does, is the fix; it was taken back because the whole runs had been made before it, and it needs a new run of home and the top.
- Eight crossing and reset exceptions of home's shift constraints match no path, while the cache's identical ones do. The cause is not found.
- The top's sign-off: 1,101 ports meet a partition pin with no buffer (the top has rows only in the network strip), two nets miss the slew limit, the static drop over home reaches 8.36% against the top's 1.0% share, because home's 243 mW comes through the top's grid from its edges, the host nets' double-width wires break three M6 and V5 rules in 261 places, and the merged GDS shows 27 shorts that were not located.
- The placement check of the sign-off command stops with a vector range error on the top's database, which holds placement regions. This is a fault of the installed OpenROAD, listed with a 'tool:' reason; `make check-legal` stands in and passes at every level.
- The top misses setup by 5.4 ps at one notification output in the flow's timer, and flat timing by 1.9 ps at two of home's chain inputs.
- The die is 2.53:1 against near 3:1, because the caches came out far above their planned size.
- Mutant scores are under 85% at every level; the survivors and the reasons are in runs/signoff-r1.rst.
- Global routing leaves overflow against the adjusted capacity at every level (on edges with free tracks), so detailed routing starts with overflow, and still ends with no violation.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge now uses constant part-selects; any new variable part-select write can bring the fault back.
