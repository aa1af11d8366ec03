# Havre-FDB

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe looks up two packets per cycle in its own cache partition (`fdb_cache`, placed four times), which answers hits from 512 entries in 7 cycles. One home partition (`fdb_home`) holds the 16,384-entry table in four SEC-DED protected hash shards, learns and ages stations and serves the host over two AXI4-Stream interfaces. The top level (`fdb_top`) joins them with separate request, fill and invalidate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, with 72 SRAMs.

![The finished top level, run fdb_top-r22](runs/fdb_top-r22-finish.png)

The picture shows the finished top level of run fdb_top-r22 on the mended RTL, 1,050 x 347.76 um: the four caches in the north row, home in the south row, and the network strip between them with the host chains running west.

**Status: every level of both revisions passes `signoff run` on the mended RTL; the project's own checks leave four items open.** The RTL was mended for a fault report (stale ports during a flush, learns and moves dropped while the notification stream flows, late aging under a learn load, and the learning lane's `src_known`). In run signoff-r10 ([runs/signoff-r10.rst](runs/signoff-r10.rst)), `make signoff` from a clean checkout of commit `21fd023` rebuilt every level and revision to GDS and gave SIGNOFF PASS for the cache, home and rev B's cache. Sign-off's timing of the top of that commit had missed the host streams at both revisions, so the run was stopped before the top's run, and the top's host chains were changed (commit `f13481d`, [runs/host-chains-r1.rst](runs/host-chains-r1.rst)). In the same build folder at commit `09ddc64`, whose changes touch only the top's flow, the pending list and the run table, the top and rev B's top were rebuilt, and both gave SIGNOFF PASS. The project's own checks then passed except four, which `signoff/pending` lists with their figures: flat timing misses home's host inputs by 3.4 ps in rev A and 1.8 ps in rev B, and home's clock skew of 74.1 ps fails the clock-tree and clock-compare checks. So one `make signoff` of a single commit has not yet run to its end, and `signoff run --release` has not been run. Bench cases added after the run (commit `f7a629e`) catch four of its mutant survivors and a fifth in two of four shards, and no sign-off has run with them. Release 1.0 is commit `a2942c8`, on the RTL before the mends: one `make signoff` from a clean checkout of it (run signoff-r8, [runs/signoff-r8.rst](runs/signoff-r8.rst)) gave SIGNOFF PASS at every level of both revisions, and the second table gives its figures. Rev B is made by ECO on rev A's finished databases: the top moves its host stream pins to the east edge and gives `host_ntf_tready` two more repeaters, and the cache takes the spare hold buffers off its pipe inputs, with every clock tree cell and place unchanged.

## Mended RTL

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Bench | 13 passed, 0 failed (64.2 s of runs), with the fault report's cases (flush_moves, aging_load_learns, aging_load at MCAM_ENTRIES 48) and the cases for mutant survivors ([runs/mutants-r3.rst](runs/mutants-r3.rst), [runs/mutants-r4.rst](runs/mutants-r4.rst)) | make bench on commit `ac5b93a` | met |
| Sign-off | fdb_cache SIGNOFF PASS (28 checks), fdb_home SIGNOFF PASS (28), fdb_top SIGNOFF PASS (29, levels included); rev B: fdb_cache_revb SIGNOFF PASS (29), fdb_top_revb SIGNOFF PASS (30, frozen and goals included) | signoff-r10: partitions on commit `21fd023`, tops on `09ddc64` | every level of both revisions passes |
| Setup / hold in sign-off, worst of both modes and three corners | cache +5.3 / +12.1 ps, home +0.8 / +8.7 ps, top +7.9 / +11.5 ps (notification outputs); rev B: cache +5.3 / +12.1 ps, top +15.6 / +11.4 ps | signoff-r10 | met |
| Power, IR, mutants | cache 43.4 mW, 1.06%, 90% and 90%; home 137.5 mW, 0.69%, 93.3% and 80%; top 318.4 mW, 0.92%, 86.7% and 75%; rev B's top 318.4 mW, 0.92%, 86.7% and 75%; summed drop 1.97% (VDD) along the top and a cache | signoff-r10, make ir-sum | met; power and IR are estimates |
| DRC and LVS | no marker outside the rules that stock blocks break too, on the windows the deck drew; LVS passes at every level | signoff-r10 | met |
| Setup and hold after routing (flow) | cache +4.2 / +9.7 ps, home +0.3 / +8.9 ps, top -23.1 / +8.7 ps; rev B: cache +3.7 / +9.7 ps, top -24.6 / +10.0 ps | fdb_cache-r22, fdb_home-r23, fdb_top-r22, revb-r6 (cache), revb-r7 (top) | the flow's timer reads the notification outputs short, which sign-off meets |
| Cells as routed | cache 75,682, home 112,764, top 28,655 | fdb_cache-r22, fdb_home-r23, fdb_top-r22 | as release 1.0, over the estimates |
| Outline area (locked goals) | cache 42,323 um² (250 x 169.29 um), home 116,364 um² (1,036 x 112.32 um, its height fixed by the locked 116,500 um²), top 365,148 um² (1,050 x 347.76 um) | goals check in signoff-r10 | met |
| Rev B: at most 3% of each level's standard cells | cache 972 of 75,682 (1.28%), top 806 of 28,655 (2.81%: 804 moved, 2 added) | make clock-compare in signoff-r10 | met |
| Flat timing, both revisions | rev A setup -3.4 ps (SS func, `host_cmd_tdata[40]` into home), hold +8.9 ps (FF); rev B setup -1.8 ps (`host_ntf_tready`), hold +8.9 ps; shift passes | make flat-timing, make flat-timing-revb in signoff-r10 | open in both revisions |
| Clock insertion at most 640 ps, skew at most 120 ps across the block and 60 ps in a partition | insertion up to 590.1 ps; block 111.8 ps; caches 43.7 ps; home 74.1 ps (67.4 ps at FF) | make clock-tree in signoff-r10 | home's skew open |
| Scan, four-state controls, floorplan and targets | every chain shifts; every control output known in 5,051 cycles; 66 of 66 and 36 of 36 | make scan-shift, sim-fourstate, check-floorplan, check-targets in signoff-r10 | met |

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

CI (`.ci/run`, then `make ci`) runs `signoff run --only lock,design,bench,coverage,mutants` at each level while the partitions' flows run beside them, the flow at full size through the finishing stage at every level, `signoff run --early` on each placed level, the floorplan and scan check, the flow-results gate (`scripts/flow_results.py`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack that `signoff/pending` does not list, and on a listed item whose figure is worse than its row's or whose failing ends are others than those the row names) and the equivalence check of every level. In the local run ci-r1 ([runs/signoff-r4.rst](runs/signoff-r4.rst)) the top's mutant check alone took 1,794 s on four cores and ran by itself for its last 14 minutes, so CI gives the top's function checks eight cores and the partitions' three (commit `cd1ca8a`). With that split, CI passed in 1,368 s on the landing of commit `82ed95b`, and a local `make ci` from a clean clone of commit `3c49e30`, with the longer learn, aging and resets runs of the survivors' cases, passed in 1,280 s, within the specification's aim of 30 minutes (1,800 s). CI also runs `make bench`, whose depth-48 build sign-off's bench check does not make.

## Open items

The full list, with figures and causes, is `signoff/pending`. The main ones:

- The mended RTL's sign-off spans two commits. The partitions were signed off at commit `21fd023` and the tops at `09ddc64`, in one build folder, since the tops' host chains changed after the partitions' runs. One `make signoff` of a single commit from a clean checkout has not run to its end on the mended RTL.
- Flat timing misses home's host inputs: by 3.4 ps in rev A (`host_cmd_tdata[40]`) and by 1.8 ps in rev B (`host_ntf_tready`). Flat timing captures on home's own registers, whose clocks spread over 74 ps, while sign-off reads home's views at its pins and met the same inputs by 8.5 ps and 25.9 ps. Rev A's notification outputs and rev B's inputs share home's clock and the reference register's, so a clock shift trades one against the other; and by the stage delays of fdb_top-r22 shorter INVx13 stages on M6 would gain little ([runs/host-chains-r1.rst](runs/host-chains-r1.rst)).
- The flow's timer and sign-off's disagree on the top's host ports. On fdb_top-r22 the flow's timer takes the budgets' reference register at 424.7 ps of clock latency where sign-off's has 496 ps, so it reads the notification outputs 22.9 ps short where sign-off meets them by 7.9 ps. On release 1.0 the database extracted as sign-off extracts it reproduced sign-off's ends ([runs/host-streams-r2.rst](runs/host-streams-r2.rst), [runs/revb-r3.rst](runs/revb-r3.rst)).
- Home's clock skew: 74.1 ps at the slow corner and 67.4 ps at the fast one on fdb_home-r23, against 60 ps, from the clock pin of one SRAM in shard 0 at 590.1 ps to a shard register at 516.1 ps. The block's skew, 111.8 ps, is met. Five attempts missed on release 1.0's databases ([runs/pipe-inputs-r1.rst](runs/pipe-inputs-r1.rst), [runs/signoff-r7.rst](runs/signoff-r7.rst), [runs/signoff-r8.rst](runs/signoff-r8.rst), [runs/faults-r1.rst](runs/faults-r1.rst)): anything that lightens or strengthens the feed nets also clocks their registers earlier, which home's request inputs cannot spare.
- `signoff run --release` has not been run, since the release bars admit no open item.
- Mutant survivors: every level met 85% in signoff-r10. Cases added after that run catch the cache's mutant 15 and control mutant 111, home's control mutant 94 and the top's mutant 21, and home's control mutant 97 in two of four shards ([runs/mutants-r3.rst](runs/mutants-r3.rst), [runs/mutants-r4.rst](runs/mutants-r4.rst)). Home's control mutant 103 has no case. The others are argued from the RTL to change no port in functional mode, the top's mutant 29, a clock gate's test input, would show only in a scan simulation, and home's mutant 15, a clock gate's inverted clock, in no simulation without delays. The top's control mutants 96, 97 and 106 have not been looked at. No sign-off has run with the new cases.
- The overflow of the home invalidation queue that the fault report found during a flush was not reproduced in simulation. Its mend rests on the room count and on the assertions that now stop a simulation on a push into a full queue, which no run has fired.
- Global routing still overflows against the adjusted capacity: 173 tracks in a cache, 65 in home and 652 at the top (runs fdb_cache-r22, fdb_home-r23, fdb_top-r22), on edges with free tracks. Detailed routing ends with no violation at every level ([runs/top-groute-r1.rst](runs/top-groute-r1.rst)).
- The flow's timer reports 10 unconstrained ends at the top, the partitions' `rst_n` and `ring_rst_n` pins, which their views give no timing check; sign-off's own constrained check bounds them.
- The sign-off command's mutant and gate simulations build the design as Yosys writes it back. Verilator 5.046 reads a negative-offset part-select that Yosys writes for a variable part-select assignment as if its offset were 0, which broke every install into ways 1 to 3 in that build only. The cache's install merge uses constant part-selects; any new variable part-select write can bring the fault back.
