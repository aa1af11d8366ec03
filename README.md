# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The finished top level, run fdb_top-r38](runs/fdb_top-r38-finish.png)

The picture shows the finished top level of run fdb_top-r38, 1,050 x 353.43 um: the four caches in the north row, home in the south row, and the network strip between them with the host chains running west.

**Status: every level passes sign-off, in two parts rather than from one commit; not released.** In run signoff-r15 ([runs/signoff-r15.rst](runs/signoff-r15.rst)) a clean checkout of commit `8f79dff` rebuilt every level and revision from synthesis to GDS and gave SIGNOFF PASS at fdb_cache, fdb_home, fdb_cache_revb and fdb_top, and SIGNOFF FAIL at fdb_top_revb, 4.7 ps short at `host_cmd_tdata[18]`. Commit `9d184fc` gives that input's chain two more repeaters in rev B's top ECO and changes nothing else, and in signoff-r16 the same checkout and build, moved to that commit, gave SIGNOFF PASS at fdb_top_revb. The project's own checks passed in that checkout after each run. A `make signoff` of one commit covering all five levels has not been run on this layout (open items). The RTL keeps every refresh that the aging rule needs, and a pipe waits for them after each age-period boundary. The layout is that of runs fdb_cache-r29, fdb_home-r28, fdb_top-r38, revb-r16 (the cache) and revb-r17 (the top) ([runs/refresh-r1.rst](runs/refresh-r1.rst)). Rev B is made by ECO on rev A's finished databases: the top moves its host stream pins to the east edge and gives `host_ntf_tready` and `host_cmd_tdata[18]` two more repeaters each, and the cache takes the spare hold buffers off its pipe inputs, whose request inputs it closes at 62% of the period, and gives its late `pipe_rsp_ready` paths the SLVT cell, with every clock tree cell and place unchanged. `signoff run --release` has not been run, since the release bars admit no open item and `signoff/pending` lists some. Release 1.0 is commit `a2942c8` ([runs/signoff-r8.rst](runs/signoff-r8.rst)).

## Results

Runs are recorded in [runs/](runs/): one table in `runs/runs.csv`, one record for each run that decided something, and the sign-off figures in `runs/signoff.csv`. "Flow" figures come from the flow's own timer at the slow corner with derates on extracted wires, after the finishing stage. The project's own checks ran in the checkout of signoff-r15 and signoff-r16 on the layout of fdb_cache-r29, fdb_home-r28, fdb_top-r38 and revb-r16 and revb-r17 ([runs/refresh-r1.rst](runs/refresh-r1.rst), [runs/signoff-r15.rst](runs/signoff-r15.rst)). Sign-off figures come from signoff-r15 and, for fdb_top_revb, signoff-r16.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Bench | `make bench`: 16 passed, 2 listed misses (`age_rate` at both depths, the pipe's rate after a boundary), 0 failed; `refresh_burst` passes at both depths; sign-off's bench check 16 of 16 items at every level | make bench (refresh-r1); signoff-r15, signoff-r16 | met, with the listed misses |
| Pipe rate after an age-period boundary, all hits | 46 to 72 beats in the 128 cycles after a boundary, 104 to 137 beats lost in each period of 4,096 cycles, where 384 stations are cached in every cache (`age_rate`); one beat a cycle otherwise (`hit_packets_per_kcycle` 8,000) | make bench (refresh-r1) | open (listed) |
| Sign-off | SIGNOFF PASS at every level, not from one commit: fdb_cache +8.0 / +8.4 ps, fdb_home +9.8 / +7.1 ps, fdb_cache_revb +0.6 / +8.4 ps, fdb_top +21.2 / +5.9 ps from commit `8f79dff`; fdb_top_revb +20.4 / +3.4 ps from commit `9d184fc` (it failed at -4.7 ps from `8f79dff`); IR drop at most 1.50% in a level and 2.42% along the top and a cache; mutants 90.0% in the cache, 93.3% in home and 86.7% at the top | signoff-r15, signoff-r16, make ir-sum | passed, one commit open |
| Setup and hold after routing (flow) | cache +5.0 / +8.4 ps, home +6.6 / +7.2 ps, top +1.5 / +6.0 ps; rev B: cache +1.2 / +8.4 ps, top +26.4 / +3.8 ps. The top's route stage reads -6.9 ps before the finishing stage's chain repair (listed) | fdb_cache-r29, fdb_home-r28, fdb_top-r38, revb-r16, revb-r17 | met after finishing |
| Flat timing, both revisions, both modes, SS and FF | rev A setup +3.7 ps (SS func, `host_ntf_tdata[9]`), hold +6.0 ps (FF); rev B setup +9.1 ps, hold +3.8 ps; shift passes | make flat-timing, make flat-timing-revb | met |
| Clock insertion at most 640 ps, skew at most 120 ps across the block and 60 ps in a partition | insertion 453.8 to 520.5 ps (SS); block 66.7 ps (SS) and 69.0 ps (FF); caches 41.7 and 35.7 ps; home 48.9 and 45.8 ps | make clock-tree, make clock-compare | met |
| Outline area (locked goals) | cache 43,605 um² (250 x 174.42 um, goal at most 44,000), home 116,923 um² (1,036 x 112.86 um), top 371,102 um² (1,050 x 353.43 um, goal at most 373,000) | make check-targets | met |
| 62% utilization per partition | cache 62.2%, home 62.5% | make check-targets (36 of 36, bounds 56% to 68%) | met |
| Rev B: at most 3% of each level's standard cells | cache 1,291 of 80,058 (1.61%), top 808 of 27,674 (2.92%), home unchanged | make clock-compare | met |
| Rev B: clock tree cells and places frozen | every clock cell and port of the three levels unchanged with its sinks | make clock-compare | met |
| Floorplan and targets | 66 of 66 and 36 of 36 | make check-floorplan, make check-targets | met |
| SLVT at most 25% of cells | cache 9.8%, home 13.2%, top 14.1% | fdb_cache-r29, fdb_home-r28, fdb_top-r38 | met |
| Cells | cache 80,058, home 110,909, top 27,674 as routed | fdb_cache-r29, fdb_home-r28, fdb_top-r38 | over the estimates (see the plan) |

In the checkout of signoff-r15 and signoff-r16 `make scan-shift` (every chain of the three levels) and `make sim-fourstate` (every control output known in 5,051 of 5,051 cycles) pass on this layout, and `make ir-sum` gives 2.42% on VDD and 2.34% on VSS along the top and a cache (at most 3%). Power, IR drop, DRC, LVS and mutants are judged by sign-off at every level (signoff-r15, signoff-r16).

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
| `make signoff` | GDS of every level and revision, `signoff run` at each level of rev A and at rev B's cache and top (the partitions two at a time at four jobs, each top alone at ten, as the machine's 47 GB allow), then the project's own checks. In signoff-r15 the partitions' runs took 44 to 70 minutes and each top's 42 to 50, a little over three hours from an empty build. Started again in the same checkout and build, it keeps every run that passed on the commit checked out, with no other change in the tree than `runs/signoff.csv` |
| `make cache-finish`, `make home-finish`, `make top-finish` | A level through its finishing stage; any stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`) works the same way |
| `make cache-gds` (`-home`, `-top`) | The level's GDS, streamed from its finished DEF; the top's holds the partitions' |
| `make top-revb`, `make top-revb-gds`, `make top-revb-views` | Rev B's top by ECO on rev A's finished top, its GDS and its views |
| `make cache-revb`, `make cache-revb-gds`, `make cache-revb-views` | Rev B's cache by ECO on rev A's finished cache, its GDS and its views, which rev B's top reads |
| `make clock-compare`, `make check-revb-budgets` | Rev B's clock tree and disturbance against rev A's; rev B's port budgets in its constraints |
| `make handoff` | GDS, LEF, Liberty at every corner, netlist, SPEF and SDC of every level in `build/handoff`, with a checksum manifest |
| `make bench` | Every run of the top-level testbench, ending with "N passed, N listed misses, N failed". A listed miss is a run that fails today for a reason under Open items; it counts as a miss only if every failure it prints matches its listed pattern, and fails the bench if it passes |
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

- A pipe waits for its refreshes after each age-period boundary. The cache keeps every refresh and its request port sends one a cycle, so while a pipe's source hits are mostly the first on their entries in the period it runs at about one beat every two cycles. In `age_rate` (384 stations cached in every cache, every pipe offering a beat a cycle of hits) a pipe took 46 to 72 beats in the 128 cycles after a boundary and lost 104 to 137 beats in each period of 4,096 cycles. `age_rate` asks for a beat a cycle across boundaries and is a listed miss of `make bench` at both depths.
- The top's host chains meet with little margin: rev A's flat setup is +3.7 ps at `host_ntf_tdata[9]`, the top's flow +1.5 ps, and the route stage reads -6.9 ps before the finishing stage routes the late chains again. How much of a chain global routing puts on M4 changes from run to run.
- Two settings of the clock trees rest on one measurement each. Home's far SRAMs are fed for an arrival 20 ps after the registers' median, from the estimate errors of trial home-s1, and the top's own registers take one delay buffer more than its balancing gives, from the estimate error of fdb_top-r24.
- No single commit has been signed off at all five levels on this layout: fdb_cache, fdb_home, fdb_cache_revb and fdb_top passed on commit `8f79dff` and fdb_top_revb on commit `9d184fc`, whose only change is rev B's top ECO script. A `make signoff` of `9d184fc` from a clean checkout takes over three hours and has not been run.
- Sign-off read rev B's `host_cmd_tdata[18]` chain 23 ps slower than the flow's timer on wires that both extract alike (signoff-r15). The flow's margins for rev B's host chains rest on that one comparison.
- `signoff run --release` has not been run, since the release bars admit no open item.
- Mutants: by reading ([runs/mutants-r5.rst](runs/mutants-r5.rst)), six of the 17 survivors of signoff-r11 can change an output: the cache's 22 and control 111, home's control 103 and the top's 6 and control mutants 96 and 106. No case has been written for them yet.
- Global routing still overflows against the adjusted capacity: 93 tracks in the cache, 133 in home and 587 at the top (runs fdb_cache-r29, fdb_home-r28, fdb_top-r38), on edges with free tracks, the top's in hot spots of the network strip at most 5 tracks over. Detailed routing ends with no violation at every level.
- The flow's timer reports 10 unconstrained ends at the top, the partitions' `rst_n` and `ring_rst_n` pins, which their views give no timing check; sign-off's constrained check bounds them.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge uses constant part-selects; any new variable part-select write can bring the fault back.
- The testbench's `age_rate` run places the age-period boundaries by its own count from the release of `rst_n`, which the interface does not state, and at `AGE_LIMIT` 3 it sees only refreshes lost for two periods in a row. Sign-off's bench check runs neither it nor `refresh_burst`, since its list of runs is full; `make bench` runs both at both depths.
