# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The placed cache partition, run fdb_cache-r10](runs/fdb_cache-r10-place.png)

The picture shows one cache as placed in run fdb_cache-r10: eight 64x256 SRAMs in four columns with their pins facing the lane datapaths, the pipe register along the north edge and the network ports along the south edge. The top's own picture is in [runs/fdb_top-r3-place.png](runs/fdb_top-r3-place.png).

**Status: not signed off.** Rev A is implemented at full size at every level. The cache routes with no router violation and sign-off's slack check passes on it in both modes at both corners. Home and the top are placed and routed in trial runs, but neither meets timing after routing yet, no level has a GDS, and no whole sign-off run has been made. Rev B (the ECO) has not been started. Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the commit that this README lands in, unless the run names another. Runs are recorded in [runs/](runs/), one table in `runs/runs.csv` and one record for each run that decided something.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Hit packets per 1,000 cycles, four pipes, all hits: at least 8,000 | 8,000 | testbench run test=workload, sign-off bench check | met |
| Hit latency without contention: at most 7 cycles | 7 | testbench run test=workload | met |
| Core clock 952 ps at SS, setup and hold in func and shift at slow and fast corners | cache: every slack item passes (42 of 42) | sign-off slack on fdb_cache-r10 | cache met, home and top open |
| Placed setup within 5% of the period (milestone) | cache +34.6 ps, home +16.8 ps, top -45.8 ps | fdb_cache-r10, fdb_home (shared build at 19:30), fdb_top-r3 | met at placement; top varies with home's views (fdb_top-r4: -65.2 ps) |
| Routed setup and hold (flow's own timer, extracted) | cache +4.7 / +0.1 ps, top -70.0 / -25.1 ps | fdb_cache-r10, fdb_top-r4 | cache met, top open |
| Router violations after detailed routing | cache 0, top 0 | fdb_cache-r10, fdb_top-r4 | met where routed |
| Cells per cache about 58,000 (as placed) | 70,472 placed, 82,414 routed, MCAM_ENTRIES 8 | fdb_cache-r10 | over: 8 is the least accepted depth |
| Cells in home about 62,000 | about 105,000 placed (corrected plan about 95,500) | fdb_home-r3 | plan corrected, see doc/plan.rst |
| Cells of the top's own logic about 31,000 | 25,488 placed | fdb_top-r3 | plan corrected |
| 72 SRAMs | 32 + 40 as placed | all levels | met |
| Clock insertion at most 640 ps, skew 120 ps block, 60 ps partition | top r2: 523 to 611 ps, 88 ps, on partition views | fdb_top-r2 | measured by the flow only, not by sign-off |
| Utilization 62% per partition | cache 64% after routing | fdb_cache-r10 | measured |
| Outline near 3:1 | 950 x 420.66 um (2.26:1) | fdb_top-r2 | open: the cache is taller than planned |
| SLVT at most 25% of cells | cache 4.1% | fdb_cache-r10 | met at the cache |
| Static IR drop 3% per rail | not measured | | open |
| Scan chains about 1,000 cells | cache 907 or 908 per clk chain | fdb_cache-r10 | met at the cache |
| Equivalence of the last netlist with the RTL | cache, home and top proved | runs/equiv-r1.rst | met on those builds |
| Protocol models | both pass, 11 plan variants fail as expected | doc/protocol_models.rst | met |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fdb_pkg` holds the sizing parameter `MCAM_ENTRIES` and the message formats; `rtl/macros/` holds the SRAM models |
| `tb/` | The self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the protocol and the pipelines |
| `constraints/` | SDC per level and mode (`NAME.func.sdc`, `NAME.shift.sdc`) |
| `flow/` | The Tcl flow library (`flow/lib/`) and each level's setup, floorplan, power grid, clock and ECO scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which step each runs ([tools/README.rst](tools/README.rst)) |
| `scripts/` | CI, the testbench runner, the floorplan and scan check, the flow-results gate and the design list generator |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations; `signoff/*.limits.toml` are the locked targets |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [protocol models](doc/protocol_models.rst) |
| `runs/` | Run table, run records and layout pictures |

The JSON design descriptions are generated: `python3 scripts/design_lists.py` rewrites their file lists from `rtl/`.

## Using it

You need the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and is not part of this repository, the four tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Make `build/` a link to a folder outside the checkout if you want builds to survive a fresh clone.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything CI runs (below) |
| `make bench` | Every run of the top-level testbench in Verilator, ending with "N passed, N failed" |
| `make model` | The Murphi models (needs the Debian package rumur), outside CI |
| `make cache-route`, `make home-route`, `make top-route` | A level through detailed routing; any stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`) works the same way |
| `make cache-views home-views` | The partitions' LEF and Liberty views that the top reads |
| `make check-floorplan` | Holds every placed level to the floorplan and scan targets |
| `make equiv-cache` (`-home`, `-top`) | Proves the level's last netlist equal to its RTL |
| `signoff run signoff/NAME.toml` | Sign-off of one level; only SIGNOFF PASS is signed off |

CI (`.ci/run`, then `make ci`) runs `signoff run --only lock,design,bench,mutants` at each level, the flow at full size through detailed routing at every level, `signoff run --early` on each placed level, the floorplan and scan check, the flow-results gate (`scripts/flow_results.py`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack that `signoff/pending` does not list) and the equivalence check of every level. It takes about an hour on this machine.

## Open items

The full list, with figures, is `signoff/pending`. The main ones:

- Home and the top do not meet timing after routing. The host stream ports between home's pins and the top's west edge are the worst paths, because 470 um of top wire takes about 300 ps against the plan's 140 ps estimate.
- The cache is above its planned size at the least accepted miss-CAM depth, and home and the top were far from their estimates; the plan is corrected with the reasons.
- The mutant check catches 15 of 30 mutants (85% needed) on the first draw; the testbench is being strengthened.
- The electrical check fails at the cache on three ports that reach logic without a buffer (`req_ready`, `ring_in_valid`, `ring_out_ready`).
- No GDS, DRC, LVS, power, IR drop, flat timing, scan shift simulation or hand-off views have been built yet, and rev B has not been started.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge now uses constant part-selects; any new variable part-select write can bring the fault back.
