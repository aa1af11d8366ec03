Havre-FDB design review
=======================

Before design work, the plan was reviewed by reviewers who had no part in it and who read only the block implementation specification and the plan. They worked concrete cases through it and recomputed its budgets, and each row below is a fault that they could show. Every fix is now part of the Havre-FDB implementation plan.

The Covered by column names a test or run only where it exists and passes. Where nothing covers a row yet, the column says so. A row's status is planned until its test or run has been made on the design. It is passing where the named run passes, failing where the latest attempt misses, and open where the run passes its checks but its figure falls short of the aim. Where a Murphi model and a testbench scenario share a row, each has its own status. Testbench scenarios are named as the testbench prints them, with the run (its ``test`` plusarg) that contains them.

The testbench statuses are those of the testbench's ten runs in the function check of run function-r1, on commit 7ad5b4c, where all ten passed. The testbench has since gained cases for mutant survivors (commits 76b946f and ef98300), and all ten runs passed again in the bench checks of the whole sign-off runs (signoff-r1 and signoff-r2), with the same throughput figures. The RTL has not changed and is frozen at commit 23f557f. The model statuses are those of the runs in the protocol models section of the Havre-FDB implementation plan, and layout statuses name their run in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - An invalidation of a key with a queued hit needed a free miss-CAM entry. With every entry filled and waiting behind that hit, the cache refused the invalidation, the shard stalled on its full invalidation queue and no fill came, so every pipe stopped.
     - blocking
     - Acceptance allocates nothing and only marks lanes for refetch. The head beat refetches from reserved entries. Shards admit invalidating work only when their queue has room.
     - Murphi message model (deadlock), testbench scenarios R1 and review case 1 (run test=misses)
     - model passing, testbench passing
   * - R2
     - The invalidated key's way was known three cycles after acceptance, so a hit on it in stage 5, 6 or at the queue head could still leave with the old port.
     - blocking
     - The set is known at acceptance and every hit on it is held until the way is known. Lookups in stages 2 to 4 are compared by key. A beat already offered is ordered before the invalidation.
     - Murphi pipeline model, testbench scenario R2 (run test=learn)
     - model passing, testbench passing
   * - R3
     - A queued hit named only its set and way. A fill that reused the way made a later invalidation convert the wrong result or miss the old port.
     - blocking
     - The victim pointer skips ways that a result names, filled results name their miss-CAM entry, and an invalidation clears every way holding the key.
     - Murphi pipeline model with eviction, testbench scenario R3 (run test=misses)
     - model passing, testbench passing
   * - R4
     - Back-to-back requests filled the home sharer buffer while others were still in H2 to H6, and their sharer writes were lost. A lost sharer bit let a cache keep a moved station's old port.
     - blocking
     - Every write goes through a per-bank write buffer with forwarding, and H1 reserves an entry for each writing operation in H1 to H6.
     - Murphi pipeline model of the shard, testbench scenario R4 and model case 10 (run test=misses)
     - model passing, testbench passing
   * - R5
     - Requests that all hit one bank and all change a sharer or age word need a read and a write of one single-port macro each, so the shard takes only one every two cycles.
     - serious
     - Bank alternation keeps hashed traffic at one request per cycle. The one-bank limit is a stated property of the single-port macros.
     - Testbench scenario R5 (run test=misses, shard rate for random keys and for one bank)
     - open: 320 lookups per kcycle for random keys, 340 for one bank and 346 across all shards (run test=misses in function-r1). The three are alike, which points to the caches' eight-entry miss CAMs rather than the shard as the limit, so the shard's own rate is not measured yet
   * - R6
     - Installing a fill took five lane slots over two cycles on the single-port 64x256, so at 5% misses the pipes reached about 6,000 packets per kcycle instead of 8,000.
     - serious
     - Installs are optional and use idle lane slots only. A filled entry answers its key until it is installed or given up.
     - Murphi pipeline model (cache part), testbench scenario R6 (run test=misses, throughput with misses)
     - model passing, testbench open: 4,234 packets per kcycle with 5% misses (run test=misses in function-r1), against 8,000 at full rate. A depth of 8 limits the miss rate sustained at full rate, and the figure has not been broken down further
   * - R7
     - A ring reset alone flipped the ring side of the commit toggle, which the core side took as a commit and loaded defaults.
     - serious
     - The commit is a four-phase handshake and the copies load only on a rising request.
     - Testbench scenario R7 (run test=resets)
     - passing
   * - R8
     - A ready from a synchronously reset register stayed high until the next edge after reset, so a beat was taken by logic in reset. The ring had no ready, so frames near a ring reset were lost.
     - serious
     - Each ready is ANDed with the asynchronously asserted reset. The ring has ready in both directions, and the top holds its input ready low for four ring cycles after reset.
     - Testbench scenario R8 (run test=resets, each reset alone in traffic, access in the first cycle after)
     - passing
   * - R9
     - A double-bit error in a two-entry word was written back as clean data, and no cache sharing either entry was invalidated.
     - serious
     - Both entries are cleared and a set invalidation goes to the union of their sharers (all caches if the sharer word is bad). The error is counted and notified.
     - Testbench scenario R9 (run test=ecc)
     - passing
   * - R10
     - A 25 um strip gave about 683 tracks for about 770 wires across its busiest cut.
     - blocking
     - The strip is about 45 um, about 1,230 tracks, and the die about 950 x 310 um.
     - Global routes of fdb_top-r18 and r19 and trials t4 and t5 (``runs/top-groute-r1.rst``)
     - failing: the global route of fdb_top-r19 leaves 1,970 tracks of overflow against the adjusted capacity (1,427 on r18), all on horizontal edges in the band that still have free tracks, most of them between x = 400 and 550 um, and its detailed route closes with no violation. More congestion rounds changed nothing, and a lower placement density raised it
   * - R11
     - Sizes are placed counts, and hold repair on about 2,100 SRAM inputs per cache and 5,000 in home could add 15 to 21% to a block sized at synthesis.
     - serious
     - Cells are counted at synthesis and again at placement, MCAM_ENTRIES is set from the placed count, and SRAM hold uses HB delay cells.
     - Run records of the first synthesis and placement, fdb_cache-r1, fdb_home-r1 and fdb_top-r1
     - passing: each gives both counts, and SRAM hold is repaired with HB cells. The latest placed counts are 70,939 in a cache (fdb_cache-r12), 99,161 in home (fdb_home-r9) and 24,511 in the top's own logic (fdb_top-r6)
   * - R12
     - A clock path from the north pin down to the strip and back up to the caches' north registers needed about 600 to 655 ps against 640.
     - serious
     - The trunk runs along a north margin to a pin on each cache's north edge and down one channel to home, budgeted at 250 ps and 350 ps.
     - Insertion and skew check on flat timing, ``make clock-tree`` (flat_timing-r3)
     - passing: ``clk`` insertion 457.9 to 550.9 ps against 640, skew 93.0 ps across the block and at most 54.2 ps in a partition, on cache r15, home r15 and top r13
   * - R13
     - Moving the rev B host pins removed and added about 540 buffers in a top whose 3% is 930 cells.
     - minor
     - The host nets are buffered so that the move adds at most about 600 cells.
     - ``make top-revb`` and ``make clock-compare`` on fdb_top-r18, and the goal on cells added and moved in rev B's sign-off (signoff-r4)
     - passing: 670 of 28,308 cells moved (2.37%) and none added
   * - R14
     - Lesser cases: a key in two ways, a resent source lookup learning twice, learn notifications outrunning the stream, active stations aging out below three periods, and shift hold left unrepaired by case analysis on test_mode.
     - minor
     - Every matching way is cleared, poisoned source lookups are resent as lookups, learns are dropped and counted, the age limit is at least 3, and the flow's SDC leaves the test pins free.
     - Testbench scenarios R14 (run test=learn), sign-off's shift-mode slack check on the cache (fdb_cache-r11)
     - testbench passing, shift-mode sign-off passing for the cache. Home and the top have no shift-mode sign-off result yet
   * - R15
     - The cells ceiling in the limits is twice the plan, so a level could pass its size check above the machine's capacity.
     - not changed
     - Synthesis settings alone move the count by half. The run records hold each level to its planned size and to the machine's capacity.
     - Run records of the synthesized and placed counts of each level, from fdb_cache-r1, fdb_home-r1 and fdb_top-r1 on
     - open: the cache places at 70,939 against 58,000 (fdb_cache-r12). Home holds 115,780 cells after routing (fdb_home-r14), below its ceiling of 124,000. Every level synthesizes below 110,000

Second review
-------------

A second review of the revised plan worked six more cases through it, and each of them held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - S1
     - With one reserved miss-CAM entry, a head beat with two invalidated lanes could refetch only one, and the pipe hung.
     - blocking
     - Four entries are reserved for the head beat, one for each lane.
     - Testbench scenario review case 1 (run test=misses). The pipeline model has one lane
     - passing
   * - S2
     - A not-found answer stayed in the miss CAM and kept answering its key after the station had been learned.
     - serious
     - A not-found fill answers only the lookups waiting on it, and its entry then stops matching.
     - Murphi message model, testbench scenario review case 2 (run test=learn)
     - model passing, testbench passing
   * - S3
     - With the host no longer reading notifications, a move at the head of a bank queue waited forever, and lookups in every pipe stopped behind it.
     - blocking
     - A move that finds the notification queue full is dropped and counted, as a learn is.
     - Murphi message model (deadlock), testbench scenario review case 3 (run test=host)
     - model passing, testbench passing
   * - S4
     - An install replaced a way that a lookup in stages 2 to 4 was about to hit. A later invalidation found nothing, and the old port left the cache.
     - blocking
     - A victim is cleared and its install started only when no lookup of the set is in stages 2 to 4 and no result names the way.
     - Murphi pipeline model (``PLAN_INSTALL_IGNORES_LOOKUPS`` finds the trace), testbench scenario model case 8 (run test=misses), a hit looked up in the cycles around an install into its full set and then moved
     - model passing, testbench passing
   * - S5
     - The invalidation that a move causes made the lane refetch, and the refetched result lost its moved flag.
     - serious
     - Moved stays 1 through refetch once a lane has sent a move, and source-lookup fills carry a moved flag.
     - Murphi message model, testbench scenario review case 5 (run test=learn)
     - model passing, testbench passing
   * - S6
     - A source lookup that merged into a pending destination miss never reached home as a source lookup, so the station was never learned.
     - serious
     - An SA lookup merges only into a pending source lookup with the same ingress port.
     - Testbench scenario review case 6 (run test=learn)
     - passing

Later changes
-------------

Before the RTL was written, the cache-home protocol and the two pipelines were model-checked in Murphi. The models found three faults in the reviewed rules and one promise of the interface that the design cannot keep. The same review applies to these changes, and the rows below give each finding with its fix, which is now part of the plan and, for M4, of the Havre-FDB interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - M1
     - An invalidation poisoned only pending and installing miss-CAM entries of its key. A filled entry of the key went on answering later lookups like a hit, so a deleted or moved station's old port left the cache with no invalidation left on its way.
     - blocking
     - An invalidation of K also stops every filled entry of K from matching new lookups and marks its waiters for refetch. The entry is freed once no lane waits on it.
     - Murphi message model (``PLAN_FILLED_KEEPS_ANSWERING`` finds the trace), testbench scenarios R2 (run test=learn) and delete a cached station (run test=host)
     - model passing, testbench passing
   * - M2
     - A source lookup that moved a station made home invalidate the requester too. When that invalidation overtook the fill, the entry was poisoned and the discarded fill carried the only record of the move. When it came after the fill, the refetch found the station at its ingress port. Either way ``moved`` came out 0.
     - serious
     - A lane waiting on an entry whose fill had ``moved`` set, or on a poisoned source lookup whose discarded fill has it set, keeps ``moved`` through its refetch. A poisoned entry therefore keeps its lanes until its fill arrives.
     - Murphi message model (``PLAN_POISONED_FILL_DISCARDED``), testbench scenarios review case 5 and one unknown station from two pipes and two ports (run test=learn)
     - model passing, testbench passing
   * - M3
     - Waiters were marked and entries poisoned only when the set read ended, three cycles after acceptance. A lane at the queue head left with the old port when the invalidation and an older fill of its key arrived together, and an install of an older fill set its valid bit one cycle after the invalidation was accepted.
     - blocking
     - The miss CAM acts on an invalidation in the cycle of acceptance. It poisons pending and installing entries of K, stops filled ones, cancels an install of K and marks their waiters, and the invalidation takes priority over a fill of the same cycle.
     - Murphi pipeline model, cache part (``PLAN_ENTRIES_AT_WAY_SEARCH``), testbench scenarios R2 and poisoned source lookups racing a delete (run test=learn)
     - model passing, testbench passing
   * - M4
     - A lookup that merged into a pending request reported a key not found, although a learn in another cache had put the key in the table before the lookup was accepted. The interface promised that every result reflects the table at some moment between acceptance and delivery.
     - minor
     - Not a fault of the design, because a learn sends no invalidation. The Havre-FDB interface specification, section Ordering, states the case as the one exception to that rule.
     - Murphi message model (``STRICT_NOT_FOUND`` finds the case, and the checked model allows it), testbench scenario review case 2 (run test=learn)
     - model passing, testbench passing

Outline review
--------------

The outline near 3:1 (1,050 x 345 um, section Floorplan of the plan) was reviewed before the levels were reflowed, by a reviewer who read only the specification and the revised plan. The rows give what that review showed and what was done. Statuses name the run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 14 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - O1
     - Home's host pins stand at the middle of the wider die, so each host net needs about 520 um of top wire. The double-width chain already missed by 5.4 ps over 470 um, and scaling gave a miss of about 34 ps.
     - high
     - The wide wires broke the deck's rules and go. A chain of six INVx13 stages (a cell above home's pins, four repeaters and the port buffer beside the pin) came closest of the chains tried in trial routes (six BUFx12f, four, three, six INVx8). Home clocks its 66 host output flops at its mean arrival through buffers of their own, and keeps 28% behind ``host_ntf_tready``. The chains' cells stand in as many of the band's rows as the host wires need on M6, 32, so that the wires are not pushed onto M4.
     - Sign-off runs of fdb_top-r19 and revb-r4 in signoff-r5 (slack passes, +8.8 and +6.6 ps), ``make flat-timing`` on r19 (+4.3 ps), trials t1 to t8 (``runs/host-streams-r2.rst``)
     - passing: with the host regions as tall as the host wires need on M6 (32 rows instead of 15), the chains run 76 to 81% of their length on M6. Before, sign-off missed by 37.3 ps (signoff-r4). The flow's own timer still reads -15.2 ps at the outputs
   * - O2
     - At rev B's 55% both at the top and at the cache, nothing was left for the top's buffer and wire between the block pin and the cache pin.
     - medium
     - The cache's pipe ports take 58%, leaving 29 ps to the top's port buffer and the margin wire. The tree stage's hold cells on 313 pipe input nets took up to 37 ps of that; the top now holds those nets from repair and makes their port buffers SLVT (``runs/pipe-inputs-r1.rst``). Rev B's cache ECO takes the spare hold buffers off the cache's pipe request inputs and closes them at 62% (``runs/revb-r3.rst``).
     - Rev B's sign-off run in signoff-r3 (327 pipe request inputs up to -10.0 ps on rev A's caches); ``fdb_cache_revb`` SIGNOFF PASS and rev B's top slack check in signoff-r4 (every pipe input met, the closest at +0.7 ps), and again on revb-r4 in signoff-r5 (the closest, pipe3_rsp_ready, at +15.1 ps); ``fdb_cache_revb`` and ``fdb_top_revb`` SIGNOFF PASS with the request inputs at 62% on revb-r15 in signoff-r14, and again on revb-r16 in signoff-r15 (``fdb_cache_revb``) and revb-r17 in signoff-r16 (``fdb_top_revb``)
     - passing
   * - O3
     - ``ring_clk`` insertion stood 8.8 ps under 640 ps in the flow (fdb_top-r12), and the wider die lengthens the trunk.
     - medium
     - The ring and scan pins that reach one partition pin stand straight below it. Flat timing reads 477.0 to 511.7 ps of ``ring_clk`` insertion on the new outline.
     - ``make clock-tree`` on fdb_cache-r20, fdb_home-r21 and fdb_top-r18
     - passing
   * - O4
     - The strip's track count left out the host nets' double width and spacing, about 915 tracks rather than 780 at the middle cut.
     - medium
     - The host nets are single width again, so the count of about 780 stands.
     - fdb_top-r14 global route
     - passing
   * - O5
     - Home's core of 106.08 um is not a whole number of rows, and the band heights ignored the macro halo.
     - low
     - The plan states 393 rows (110.43 um) and the bands net of the halo.
     - fdb_home-r16 floorplan
     - passing
   * - O6
     - The north margin holds more than the 1,000 cells the plan gave: the pipe pins alone need about 1,100 buffers.
     - low
     - The plan states about 1,150. The top placed 1,296 port buffers in both margins.
     - fdb_top-r14 floorplan
     - passing
   * - O7
     - Lengths in the revised sections came from the 950 um die (trunk 356 um, home's tree 468 um, strip leg 720 um, host wire 450 um).
     - low
     - Updated to 393, 516, 780 and 520 um.
     - The plan
     - passing
   * - O8
     - The power grid section gave two M7 pitches, a 12 um channel that the 10.912 um pitch does not divide, and 8.4% where 56 mV is 8.9% of 0.63 V.
     - low
     - One pitch of 10.912 um, the channel of 11.888 um that the 0.192 um grid gives, and the measured 58.5 mV, 8.36% of the analysis's 0.7 V.
     - The plan
     - passing
   * - O9
     - The rev B allowance was counted on an old database and four repeaters a net.
     - low
     - Counted again on the rev A database that rev B starts from: 849 of 28,308 cells on fdb_top-r18, of which the ECO uses 670.
     - Runs revb-r2 and pipe-inputs-r1, ``make clock-compare``
     - passing
   * - O10
     - The plan gave no pin layer or pitch, so pin fit could not be checked from it.
     - low
     - The plan states M5 on the north and south edges, M4 on the west and east, 0.048 um tracks, four tracks apart.
     - The plan
     - passing
