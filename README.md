# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The placed cache partition, run fdb_cache-r10](runs/fdb_cache-r10-place.png)

The picture shows one cache as placed in run fdb_cache-r10: eight 64x256 SRAMs in four columns with their pins facing the lane datapaths, the pipe register along the north edge and the network ports along the south edge. The whole block as placed in run fdb_top-r6 is in [runs/fdb_top-r6-place.png](runs/fdb_top-r6-place.png).

**Status: not signed off.** Rev A is implemented at full size at every level, placed within 5% of the period and routed with no router violation, and every level's routed netlist is proved equal to its RTL. The cache meets timing after routing, and sign-off's slack check passes on it in both modes at every corner. Home and the top still miss setup after routing, no level has a GDS, and no whole sign-off run has been made. Rev B (the ECO) has not been started. Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the commit that this README lands in, unless the run names another. Runs are recorded in [runs/](runs/), one table in `runs/runs.csv` and one record for each run that decided something; the latest rebuild of all three levels is [runs/fdb_final-r1.rst](runs/fdb_final-r1.rst) (cache r12, home r9, top r6). Setup and hold below are the flow's own timer at the slow corner with derates unless sign-off is named.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Hit packets per 1,000 cycles, four pipes, all hits: at least 8,000 | 8,000 | sign-off bench check, run test=workload | met |
| Hit latency without contention: at most 7 cycles | 7 | sign-off bench check, run test=workload | met |
| Placed setup within 5% of the period (-48 ps) | cache +41.5 ps, home -11.7 ps, top -32.0 ps | fdb_cache-r12, fdb_home-r9, fdb_top-r6 | met at every level |
| Setup and hold after detailed routing | cache +7.7 / +7.9 ps, home -42.8 / +1.4 ps, top -36.8 / -5.8 ps | fdb_cache-r12, fdb_home-r9, fdb_top-r6 | cache met, home and top open |
| Sign-off slack, func and shift, slow, typical and fast corners | cache: 42 of 42 items, setup +5.8 ps, hold +3.7 ps | sign-off on fdb_cache-r11 | cache met; home and top not run |
| Router violations after detailed routing | 0 at every level | fdb_cache-r12, fdb_home-r9, fdb_top-r6 | met |
| Cells per cache about 58,000 (as placed) | 70,939 placed, 83,077 routed, MCAM_ENTRIES 8 | fdb_cache-r12 | over: 8 is the least accepted depth |
| Cells in home about 62,000 | 99,161 placed, 116,296 routed | fdb_home-r9 | over; plan corrected in doc/plan.rst |
| Cells of the top's own logic about 31,000 | 24,511 placed, 32,270 routed | fdb_top-r6 | under; plan corrected |
| 72 SRAMs | 4 x 8 + 40 as placed | all levels | met |
| Clock insertion at most 640 ps from the pin | partition trees up to 437 ps (cache) and 535 ps (home) by the flow | fdb_cache-r12, fdb_home-r9 | open: the partitions alone leave the top's trunk no room; not measured by sign-off |
| Skew 120 ps across the block, 60 ps in a partition | not measured across levels | | open |
| Utilization 62% per partition | cache 63%, home 63% after routing | fdb_cache-r12, fdb_home-r9 | near target |
| Outline near 3:1, channels at most 12 um | 950 x 375.57 um (2.53:1), channels 11.928 um | fdb_top-r6 | channels met, aspect open |
| SLVT at most 25% of cells | cache 5.4%, home 19.7%, top 6.2% | fdb_cache-r12, fdb_home-r9, fdb_top-r6 | met |
| Scan chains of about 1,000 cells | 907/908 (cache), 921/922 (home), 992/993 (top) | make check-floorplan on the r12, r9, r6 databases | met |
| Static IR drop 3% per rail | not measured | | open |
| Mutants: 26 of 30 and 14 of 20 caught | cache 24 of 30, home 20 of 30, top 19 of 30 and 12 of 20 | runs/function-r1.rst | open |
| Equivalence of the last netlist with the RTL | proved at every level | fdb_final-r1 | met |
| Protocol models | both pass; 11 plan variants fail as expected | doc/protocol_models.rst | met |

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

CI (`.ci/run`, then `make ci`) runs `signoff run --only lock,design,bench,mutants` at each level, the flow at full size through detailed routing at every level, `signoff run --early` on each placed level, the floorplan and scan check, the flow-results gate (`scripts/flow_results.py`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack that `signoff/pending` does not list) and the equivalence check of every level. It takes about an hour and a half on this machine, most of it in the top's mutant check, against the specification's aim of 30 minutes.

## Open items

The full list, with figures, is `signoff/pending`. The main ones:

- Home (-42.8 ps) and the top (-36.8 ps setup, -5.8 ps hold) do not meet timing after routing. Home's worst paths run from its pins through the kept port buffers into capture flops, and the top's cross the strip into the partitions, where 470 um of host wire takes about 300 ps against the plan's 140 ps estimate.
- The partitions' clock trees take 437 ps (cache) and 535 ps (home) by the flow's measure, which leaves the top's trunk too little of the 640 ps insertion limit. Insertion and skew across the levels have not been measured on flat timing.
- The cache is above its planned size at the least accepted miss-CAM depth, and home and the top were far from their estimates; the plan is corrected with the reasons.
- The mutant check catches 24 of 30 at the cache, 20 of 30 at home and 19 of 30 at the top on the first draw (26 needed); the survivors need better tests (runs/function-r1.rst).
- Sign-off's electrical check last ran on the cache before the port buffers were kept through repair (run fdb_cache-r11), where one port, `ring_in_valid`, still reached logic directly; it has not been run on the rebuilt levels.
- No GDS, DRC, LVS, power, IR drop, flat timing, scan shift simulation or hand-off views have been built yet, and rev B has not been started.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge now uses constant part-selects; any new variable part-select write can bring the fault back.
