Havre-FDB design review
=======================

Before design work, the plan was reviewed by reviewers who had no part in it and who read only the block implementation specification and the plan. They worked concrete cases through it and recomputed its budgets, and each row below is a fault that they could show. Every fix is now part of the Havre-FDB implementation plan. A row's status is planned until its test or run has been run on the design, and then passing or failing. Where a Murphi model and a testbench scenario share a row, each has its own status. Testbench scenarios are named with the run (its ``test`` plusarg) that contains them.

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
     - Murphi message model (deadlock), testbench scenario R1 (run test=misses)
     - model passing, testbench planned
   * - R2
     - The invalidated key's way was known three cycles after acceptance, so a hit on it in stage 5, 6 or at the queue head could still leave with the old port.
     - blocking
     - The set is known at acceptance and every hit on it is held until the way is known. Lookups in stages 2 to 4 are compared by key. A beat already offered is ordered before the invalidation.
     - Murphi pipeline model, testbench scenario R2 (run test=learn)
     - model passing, testbench planned
   * - R3
     - A queued hit named only its set and way. A fill that reused the way made a later invalidation convert the wrong result or miss the old port.
     - blocking
     - The victim pointer skips ways that a result names, filled results name their miss-CAM entry, and an invalidation clears every way holding the key.
     - Murphi pipeline model with eviction, testbench scenario R3 (run test=misses)
     - model passing, testbench planned
   * - R4
     - Back-to-back requests filled the home sharer buffer while others were still in H2 to H6, and their sharer writes were lost. A lost sharer bit let a cache keep a moved station's old port.
     - blocking
     - Every write goes through a per-bank write buffer with forwarding, and H1 reserves an entry for each writing operation in H1 to H6.
     - Murphi pipeline model of the shard, testbench scenario R4 (run test=misses)
     - model passing, testbench planned
   * - R5
     - Requests that all hit one bank and all change a sharer or age word need a read and a write of one single-port macro each, so the shard takes only one every two cycles.
     - serious
     - Bank alternation keeps hashed traffic at one request per cycle. The one-bank limit is a stated property of the single-port macros.
     - Testbench scenario R5 (run test=misses, shard rate for random keys and for one bank)
     - planned
   * - R6
     - Installing a fill took five lane slots over two cycles on the single-port 64x256, so at 5% misses the pipes reached about 6,000 packets per kcycle instead of 8,000.
     - serious
     - Installs are optional and use idle lane slots only. A filled entry answers its key until it is installed or given up.
     - Testbench scenario R6 (run test=misses, throughput with misses), Murphi pipeline model
     - model passing, testbench planned
   * - R7
     - A ring reset alone flipped the ring side of the commit toggle, which the core side took as a commit and loaded defaults.
     - serious
     - The commit is a four-phase handshake and the copies load only on a rising request.
     - Testbench scenario R7 (run test=resets)
     - planned
   * - R8
     - A ready from a synchronously reset register stayed high until the next edge after reset, so a beat was taken by logic in reset. The ring had no ready, so frames near a ring reset were lost.
     - serious
     - Each ready is ANDed with the asynchronously asserted reset. The ring has ready in both directions, and the top holds its input ready low for four ring cycles after reset.
     - Testbench scenario R8 (run test=resets, each reset alone in traffic, access in the first cycle after)
     - planned
   * - R9
     - A double-bit error in a two-entry word was written back as clean data, and no cache sharing either entry was invalidated.
     - serious
     - Both entries are cleared and a set invalidation goes to the union of their sharers (all caches if the sharer word is bad). The error is counted and notified.
     - Testbench scenario R9 (run test=ecc)
     - planned
   * - R10
     - A 25 um strip gave about 683 tracks for about 770 wires across its busiest cut.
     - blocking
     - The strip is about 45 um, about 1,230 tracks, and the die about 950 x 310 um.
     - Global route of fdb_top without overflow, with its congestion map in the run records
     - planned
   * - R11
     - Sizes are placed counts, and hold repair on about 2,100 SRAM inputs per cache and 5,000 in home could add 15 to 21% to a block sized at synthesis.
     - serious
     - Cells are counted at synthesis and again at placement, MCAM_ENTRIES is set from the placed count, and SRAM hold uses HB delay cells.
     - Run record of the first synthesis and placement of each level
     - planned
   * - R12
     - A clock path from the north pin down to the strip and back up to the caches' north registers needed about 600 to 655 ps against 640.
     - serious
     - The trunk runs along a north margin to a pin on each cache's north edge and down one channel to home, budgeted at 250 ps and 350 ps.
     - Insertion and skew script on flat timing at the first clock build
     - planned
   * - R13
     - Moving the rev B host pins removed and added about 540 buffers in a top whose 3% is 930 cells.
     - minor
     - The host nets are buffered so that the move adds at most about 600 cells.
     - Rev B run record with the cells added and moved
     - planned
   * - R14
     - Lesser cases: a key in two ways, a resent source lookup learning twice, learn notifications outrunning the stream, active stations aging out below three periods, and shift hold left unrepaired by case analysis on test_mode.
     - minor
     - Every matching way is cleared, poisoned source lookups are resent as lookups, learns are dropped and counted, the age limit is at least 3, and the flow's SDC leaves the test pins free.
     - Testbench scenario R14 (run test=learn), shift-mode sign-off run
     - planned
   * - R15
     - The cells ceiling in the limits is twice the plan, so a level could pass its size check above the machine's capacity.
     - not changed
     - Synthesis settings alone move the count by half. The run records hold each level to its planned size and to the machine's capacity.
     - Run records of synthesized and placed counts of each level
     - planned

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
     - Testbench scenario S1 (the pipeline model has one lane)
     - planned
   * - S2
     - A not-found answer stayed in the miss CAM and kept answering its key after the station had been learned.
     - serious
     - A not-found fill answers only the lookups waiting on it, and its entry then stops matching.
     - Murphi message model, testbench scenario S2
     - model passing, testbench planned
   * - S3
     - With the host no longer reading notifications, a move at the head of a bank queue waited forever, and lookups in every pipe stopped behind it.
     - blocking
     - A move that finds the notification queue full is dropped and counted, as a learn is.
     - Murphi message model (deadlock), testbench scenario S3
     - model passing, testbench planned
   * - S4
     - An install replaced a way that a lookup in stages 2 to 4 was about to hit. A later invalidation found nothing, and the old port left the cache.
     - blocking
     - A victim is cleared and its install started only when no lookup of the set is in stages 2 to 4 and no result names the way.
     - Murphi pipeline model, testbench scenario S4
     - model passing, testbench planned
   * - S5
     - The invalidation that a move causes made the lane refetch, and the refetched result lost its moved flag.
     - serious
     - Moved stays 1 through refetch once a lane has sent a move, and source-lookup fills carry a moved flag.
     - Murphi message model, testbench scenario S5
     - model passing, testbench planned
   * - S6
     - A source lookup that merged into a pending destination miss never reached home as a source lookup, so the station was never learned.
     - serious
     - An SA lookup merges only into a pending source lookup with the same ingress port.
     - Testbench scenario S6
     - planned
