# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The finished top level, run fdb_top-r24](runs/fdb_top-r24-finish.png)

The picture shows the finished top level of run fdb_top-r24, 1,050 x 350.46 um: the four caches in the north row, home in the south row, and the network strip between them with the host chains running west.

**Status: the cache, home and rev B's cache are signed off from one commit; the top fails sign-off on one electrical check, rev B's top is not signed off, and home's skew is open.** One `make signoff` from a clean checkout of commit `8556219` (run signoff-r11, [runs/signoff-r11.rst](runs/signoff-r11.rst)) rebuilt every level and revision to GDS. It gave SIGNOFF PASS for the cache (28 checks), home (28) and rev B's cache (29). The top gave a failing electrical check: a 390 ps slew, against the 320 ps limit, on the net from home's `scan_out[25]` pin to the top's port buffer, at every corner and in both modes. Its other checks passed as far as its run went (slack 42 of 42 items, LVS, mutants, bench, gate simulation, power and IR), and its DRC, levels and goals checks had not ended when the session closed, so the top has no verdict from this run. Rev B's top was not signed off, because its run could not end within the session after the partitions' runs took far longer than before; its ECO, flat timing, clock trees, budgets and disturbance pass the project's own checks. Of the project's own checks, flat timing of both revisions, the floorplan and targets, scan shift, the four-state check and rev B's budgets pass, and the clock-tree and clock-compare checks fail on home's skew (64.6 ps against 60 ps, worse than release 1.0's listed 60.4 ps) and the block's (122.9 ps against 120 ps). `signoff run --release` has not been run. Rev B is made by ECO on rev A's finished databases: the top moves its host stream pins to the east edge and gives `host_ntf_tready` two more repeaters, and the cache takes the spare hold buffers off its pipe inputs and gives its late `pipe_rsp_ready` paths the SLVT cell, with every clock tree cell and place unchanged. Release 1.0 is commit `a2942c8` ([runs/signoff-r8.rst](runs/signoff-r8.rst)).

## Results

Runs are recorded in [runs/](runs/): one table in `runs/runs.csv`, one record for each run that decided something, and the sign-off figures in `runs/signoff.csv`. The layout behind this result is runs fdb_cache-r24, fdb_home-r27, fdb_top-r24 and revb-r8 ([runs/side-queue-r1.rst](runs/side-queue-r1.rst)), which signoff-r11 rebuilt from commit `8556219` with the same cell counts and flow figures. Every figure below comes from signoff-r11 unless the row names another run. "Flow" figures come from the flow's own timer at the slow corner with derates on extracted wires.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Bench | 13 passed, 0 failed (104.8 s of runs), with the cases for a beat's two moves or refreshes and for moves among misses at MCAM_ENTRIES 48 | make bench on commit `8556219` | met |
| Sign-off | fdb_cache SIGNOFF PASS (28 checks), fdb_home SIGNOFF PASS (28), fdb_top SIGNOFF FAIL on its electrical check (a 390 ps slew against 320 ps on the net from home's `scan_out[25]` pin); its DRC, levels and goals checks had not ended when the session closed; rev B: fdb_cache_revb SIGNOFF PASS (29, frozen and goals included), fdb_top_revb not run | signoff-r11 | the partitions and rev B's cache pass; the top fails its electrical check, rev B's top is not signed off |
| Setup / hold in sign-off, worst of both modes and three corners | cache +15.4 / +8.1 ps, home +11.5 / +5.8 ps, top slack 42 of 42 items passed (figure not read before the run ended); rev B: cache +1.6 / +8.1 ps, top not run | signoff-r11 | met at every level judged |
| Power, IR, mutants | cache 44.7 mW, 1.22%, 90% and 90%; home 137.7 mW, 0.69%, 93.3% and 90%; top its power, IR and mutant checks passed (figures not read before the run ended); rev B's cache 44.7 mW, 1.22%, 90% and 90%; rev B's top not run; summed drop the top's run had not reached `make ir-sum`'s inputs when the session closed; not run | signoff-r11, make ir-sum | met at every level judged; power and IR are estimates |
| DRC and LVS | no marker outside the rules that stock blocks break too, and LVS passes, at the cache, home and rev B's cache; the top's LVS passes and its DRC had not ended | signoff-r11 | met at every level judged |
| Setup and hold after routing (flow) | cache +13.9 / +7.8 ps, home +8.9 / +8.3 ps, top -6.1 / +12.7 ps (four notification outputs); rev B: cache +1.6 / +7.8 ps, top -1.3 / +8.3 ps | fdb_cache-r24, fdb_home-r27, fdb_top-r24, revb-r8 | the top's figure stands in `signoff/pending` |
| Flat timing, both revisions, both modes, SS and FF | rev A setup +8.9 ps (SS func, inside home), hold +8.3 ps (FF); the host outputs +18.8 ps and the host command inputs +19.9 ps; rev B setup +8.9 ps, hold +8.3 ps; shift passes | make flat-timing, make flat-timing-revb in signoff-r11 | met |
| Clock insertion at most 640 ps, skew at most 120 ps across the block and 60 ps in a partition | insertion up to 539.2 ps; block 122.9 ps (SS); caches 40.2 ps; home 64.6 ps (SS) and 67.0 ps (FF) | make clock-tree in signoff-r11 | home's skew and the block's open |
| Outline area (locked goals) | cache 42,862.5 um² (250 x 171.45 um), home 116,923 um² (1,036 x 112.86 um), top 367,983 um² (1,050 x 350.46 um) | goals check in signoff-r11 | met at the cache, home and rev B's cache; the top's goals check had not run |
| 62% utilization per partition | cache 63.3%, home 62.5% | signoff-r11; make check-targets (36 of 36, bounds 56% to 68%) | the cache's height is fixed by its locked area |
| Rev B: at most 3% of each level's standard cells | cache 1,272 of 79,287 (1.60%), top 808 of 27,306 (2.96%), home unchanged | make clock-compare in signoff-r11 | met |
| Rev B: clock tree cells and places frozen | every clock cell and port of the three levels unchanged with its sinks | make clock-compare in signoff-r11 | met; the check fails on the skews alone, as rev A's does |
| Scan, four-state controls, floorplan and targets | every chain shifts; every control output known in 5,051 cycles; 66 of 66 and 36 of 36 | make scan-shift, sim-fourstate, check-floorplan, check-targets in signoff-r11 | met |
| SLVT at most 25% of cells | cache 10.1%, home 14.4%, top 13.9% | fdb_cache-r24, fdb_home-r27, fdb_top-r24 | met |
| Cells | cache 79,287, home 110,750, top 27,306 as routed | fdb_cache-r24, fdb_home-r27, fdb_top-r24 | over the estimates (see the plan) |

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
| `make signoff` | GDS of every level and revision, `signoff run` at each level of rev A and at rev B's cache and top (the partitions two at a time at four jobs, each top alone at ten, as the machine's 47 GB allow), then the project's own checks; in signoff-r11 the partitions' runs alone took up to 3 hours 7 minutes |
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

- Home's clock skew is 64.6 ps at the slow corner and 67.0 ps at the fast one, against 60 ps and worse than the 60.4 ps of release 1.0. The latest sink is the clock pin of the SRAM at the west end of home's row, 91 um from the nearest ungated leaf of the register tree. Twelve trials of home's tree and SRAM feeds gave 64.2 ps or more ([runs/side-queue-r1.rst](runs/side-queue-r1.rst)).
- The block's skew is 122.9 ps at the slow corner against 120 ps. Its earliest sink is one of the top's own registers at 416.4 ps and its latest home's late SRAM pin at 539.2 ps. The top balances its trunk against the partitions' trees as their views give them, and home's view ends at its registers.
- The cache's utilization is 63.3% against the specification's 62%. Sized at 62%, the cache with its 20-entry side queue would be 43,605 um², over the locked goal of 43,000 um², so its height is fixed at the 619 rows that the goal allows, and the top's 368,000 um² then has 17 um² to spare. The locked goal no longer matches the specification's utilization for the mended RTL.
- The top's flow figure is -6.1 ps at four notification outputs after the finishing stage (fdb_top-r24), where flat timing meets the same outputs by 18.8 ps and sign-off's timing of the top by its views passed.
- `signoff run --release` has not been run, since the release bars admit no open item.
- Mutants: every level met 85% in signoff-r11 (cache 90% and 90%, home 93.3% and 90%, rev B's cache 90% and 90%; the top's mutant check passed). The survivors of signoff-r11 have not been looked at one by one. Of earlier runs' survivors, home's control mutant 103 has no case and the top's control mutants 96, 97 and 106 were not looked at.
- Global routing still overflows against the adjusted capacity: 65 tracks in the cache, 116 in home and 120 at the top (runs fdb_cache-r24, fdb_home-r27, fdb_top-r24), on edges with free tracks. Detailed routing ends with no violation at every level ([runs/top-groute-r1.rst](runs/top-groute-r1.rst)).
- The flow's timer reports 10 unconstrained ends at the top, the partitions' `rst_n` and `ring_rst_n` pins, which their views give no timing check; sign-off's constrained check bounds them.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge uses constant part-selects; any new variable part-select write can bring the fault back.
