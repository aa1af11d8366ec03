# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The finished top level, run fdb_top-r25](runs/fdb_top-r25-finish.png)

The picture shows the finished top level of run fdb_top-r25, 1,050 x 350.46 um: the four caches in the north row, home in the south row, and the network strip between them with the host chains running west.

**Status: the cache, home and rev B's cache are signed off from one commit; the sign-off of the top and of rev B's top on that commit has not run yet.** One `make signoff` from a clean checkout of commit `3a11706` (run signoff-r12, [runs/signoff-r12.rst](runs/signoff-r12.rst)) rebuilt every level and revision to GDS and gave SIGNOFF PASS for the cache (28 checks), home (28) and rev B's cache (29). The make was then stopped, because the top's run could not end within the session; started again in the same checkout and build, it keeps those three runs and goes on with the tops and the project's own checks. On the same layout, built from the same files outside that checkout, the top's electrical check passes (13 of 13 items, a run of that check alone), and so do the project's clock-tree, flat-timing, rev B budget and clock-compare checks, the floorplan and targets checks, the four-state check and scan shift ([runs/skew-r1.rst](runs/skew-r1.rst)). Home's skew is 48.8 ps and the block's 81.2 ps at the slow corner. `signoff run --release` has not been run. Rev B is made by ECO on rev A's finished databases: the top moves its host stream pins to the east edge and gives `host_ntf_tready` two more repeaters, and the cache takes the spare hold buffers off its pipe inputs and gives its late `pipe_rsp_ready` paths the SLVT cell, with every clock tree cell and place unchanged. Release 1.0 is commit `a2942c8` ([runs/signoff-r8.rst](runs/signoff-r8.rst)).

## Results

Runs are recorded in [runs/](runs/): one table in `runs/runs.csv`, one record for each run that decided something, and the sign-off figures in `runs/signoff.csv`. The layout behind this result is runs fdb_cache-r24, fdb_home-r28, fdb_top-r25 and revb-r9 ([runs/skew-r1.rst](runs/skew-r1.rst)), which signoff-r12 rebuilt from commit `3a11706` with the same cell counts and flow figures. Sign-off figures come from signoff-r12, the project's own checks from the runs of runs/skew-r1.rst on the same layout. "Flow" figures come from the flow's own timer at the slow corner with derates on extracted wires.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Bench | 16 of 16 items of sign-off's bench check at the cache, home and rev B's cache; 13 runs passed in `make bench` on commit `8556219`, whose bench and RTL are unchanged | signoff-r12; make bench | met |
| Sign-off | fdb_cache SIGNOFF PASS (28 checks), fdb_home SIGNOFF PASS (28), fdb_cache_revb SIGNOFF PASS (29, frozen included); fdb_top and fdb_top_revb not run on this commit; the top's electrical check alone passes 13 of 13 items | signoff-r12 | the partitions and rev B's cache pass; the tops are not signed off |
| Setup / hold in sign-off, worst of both modes and three corners | cache +15.4 / +8.1 ps, home +9.8 / +7.1 ps, rev B's cache +1.6 / +8.1 ps; the tops not run | signoff-r12 | met at every level judged |
| Power, IR, mutants | cache 44.7 mW, 1.22%, 90% and 90%; home 137.7 mW, 0.69%, 93.3% and 90%; rev B's cache 44.7 mW, 1.22%, 90% and 90%; the tops and `make ir-sum` not run | signoff-r12 | met at every level judged; power and IR are estimates |
| DRC and LVS | no marker outside the rules that stock blocks break too, and LVS passes, at the cache, home and rev B's cache | signoff-r12 | met at every level judged |
| Setup and hold after routing (flow) | cache +13.9 / +7.8 ps, home +6.6 / +7.2 ps, top +10.6 / +12.3 ps; rev B: cache +1.6 / +7.8 ps, top +6.9 / +12.3 ps | fdb_cache-r24, fdb_home-r28, fdb_top-r25, revb-r9 | met |
| Flat timing, both revisions, both modes, SS and FF | rev A setup +12.3 ps (SS func), hold +7.2 ps (FF); rev B setup +9.9 ps, hold +7.2 ps; shift passes | make flat-timing, make flat-timing-revb (skew-r1) | met |
| Clock insertion at most 640 ps, skew at most 120 ps across the block and 60 ps in a partition | insertion 439.2 to 520.4 ps; block 81.2 ps (SS) and 80.4 ps (FF); caches 40.2 ps; home 48.8 ps (SS) and 45.8 ps (FF) | make clock-tree (skew-r1) | met |
| Outline area (locked goals) | cache 42,862.5 um² (250 x 171.45 um), home 116,923 um² (1,036 x 112.86 um), top 367,983 um² (1,050 x 350.46 um) | goals check in signoff-r12; make check-targets | met at the cache, home and rev B's cache; the top's goals check not run |
| 62% utilization per partition | cache 63.3%, home 62.5% | signoff-r12; make check-targets (36 of 36, bounds 56% to 68%) | the cache's height is fixed by its locked area |
| Rev B: at most 3% of each level's standard cells | cache 1,272 of 79,287 (1.60%), top 806 of 28,056 (2.87%), home unchanged | make clock-compare (skew-r1) | met |
| Rev B: clock tree cells and places frozen | every clock cell and port of the three levels unchanged with its sinks | make clock-compare (skew-r1) | met |
| Scan, four-state controls, floorplan and targets | every chain shifts; every control output known in 5,051 cycles; 66 of 66 and 36 of 36 | make scan-shift, sim-fourstate, check-floorplan, check-targets on the layout of skew-r1 | met |
| SLVT at most 25% of cells | cache 10.1%, home 13.2%, top 12.9% | fdb_cache-r24, fdb_home-r28, fdb_top-r25 | met |
| Cells | cache 79,287, home 110,909, top 28,056 as routed | fdb_cache-r24, fdb_home-r28, fdb_top-r25 | over the estimates (see the plan) |

## RTL freeze

The RTL was frozen at commit `23f557f`. From then on an RTL change needs a reason from a report, a review or a failing test, cited in its commit message. doc/plan.rst says the same.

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
| `make signoff` | GDS of every level and revision, `signoff run` at each level of rev A and at rev B's cache and top (the partitions two at a time at four jobs, each top alone at ten, as the machine's 47 GB allow), then the project's own checks. In signoff-r12 the partitions' runs took up to 3 hours 8 minutes. Started again in the same checkout and build, it keeps every run that passed on the commit checked out, with no other change in the tree than `runs/signoff.csv` |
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

CI (`.ci/run`, then `make ci`) runs `signoff run --only lock,design,bench,coverage,mutants` at each level while the partitions' flows run beside them, the flow at full size through the finishing stage at every level, `signoff run --early` on each placed level, the floorplan and scan check, the flow-results gate (`scripts/flow_results.py`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack that `signoff/pending` does not list, and on a listed item whose figure is worse than its row's or whose failing ends are others than those the row names) and the equivalence check of every level. In the local run ci-r1 ([runs/signoff-r4.rst](runs/signoff-r4.rst)) the top's mutant check alone took 1,794 s on four cores and ran by itself for its last 14 minutes, so CI gives the top's function checks eight cores and the partitions' three (commit `cd1ca8a`). With that split, CI passed in 1,368 s on the landing of commit `82ed95b`, and a local `make ci` from a clean clone of commit `3c49e30`, with the longer learn, aging and resets runs of the survivors' cases, passed in 1,280 s, within the specification's aim of 30 minutes (1,800 s). CI also runs `make bench`, whose depth-48 build sign-off's bench check does not make.

## Open items

The full list, with figures and causes, is `signoff/pending`. The main ones:

- The top's and rev B's top's sign-offs have not run on commit `3a11706`, and neither has `make ir-sum`, which reads the top's report. The top's DRC, levels and goals checks have not ended in any run of the present RTL.
- The project's own checks ran on the same layout in the working build, not inside the clean checkout of signoff-r12, where `make signoff` runs them after the tops.
- The cache's utilization is 63.3% against the specification's 62%. Sized at 62%, the cache with its 20-entry side queue would be 43,605 um², over the locked goal of 43,000 um², so its height is fixed at the 619 rows that the goal allows, and the top's 368,000 um² then has 17 um² to spare. The locked goal no longer matches the specification's utilization for the mended RTL.
- Two settings of the clock trees rest on one measurement each. Home's far SRAMs are fed for an arrival 20 ps after the registers' median, from the estimate errors of trial home-s1, and the top's own registers take one delay buffer more than its balancing gives, from the estimate error of fdb_top-r24. A change to either tree can need them measured again.
- `signoff run --release` has not been run, since the release bars admit no open item.
- Mutants: every level met 85% in signoff-r12, with the survivors of signoff-r11. By reading ([runs/mutants-r5.rst](runs/mutants-r5.rst)), six of those 17 survivors can change an output: the cache's 22 and control 111, home's control 103 and the top's 6 and control mutants 96 and 106. No case has been written for them yet.
- Global routing still overflows against the adjusted capacity: 65 tracks in the cache, 133 in home and 52 at the top (runs fdb_cache-r24, fdb_home-r28, fdb_top-r25), on edges with free tracks. Detailed routing ends with no violation at every level ([runs/top-groute-r1.rst](runs/top-groute-r1.rst)).
- The flow's timer reports 10 unconstrained ends at the top, the partitions' `rst_n` and `ring_rst_n` pins, which their views give no timing check; sign-off's constrained check bounds them.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge uses constant part-selects; any new variable part-select write can bring the fault back.
