Havre-FDB implementation plan
=============================

Havre-FDB is the MAC forwarding database of a four-pipe 4.8 Tb/s switch. Each pipe has its own cache partition (``fdb_cache``), which answers two packets per cycle from 512 recently used entries. One home partition (``fdb_home``) holds the full table of 16,384 entries in four hash shards, learns and ages stations, and serves the host. The top level (``fdb_top``) carries requests, fills and invalidations between them on three separate networks, and an 8-bit register ring on its own clock configures every partition. The block is built in ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C.

This plan is the specification of the design, with its floorplan and clocking. What you see at the block's ports and registers is given in the Havre-FDB interface specification. Where either document differs from the Havre-FDB block implementation specification, the block implementation specification holds.

Every figure in this plan is either derived from the specification and the kit's data (macro sizes, track pitches, SRAM timing) or marked as an estimate. Estimates rest on an assumed cell area or wire delay, or on the typical-only SRAM views.

Levels and sizes
----------------

==========  ======================  ==================  ==========================================
Level       Instances               Planned cells       Macros
==========  ======================  ==================  ==========================================
fdb_cache   u_cache0 to u_cache3    58,000 each         8 fakeram7_64x256
fdb_home    u_home                  about 95,500        32 fakeram_256x128, 8 fakeram_256x64
fdb_top     the block               about 26,000        the four caches and home as hardened blocks
                                    of its own
Block                               about 353,500       72
==========  ======================  ==================  ==========================================

The cache is hardened once and placed four times without mirroring. It has no instance parameter and cannot tell which pipe it serves. Rev B uses the configuration names ``fdb_top_revb``, ``fdb_cache_revb`` and ``fdb_home_revb``.

Planned sizes count cells as placed, which in this plan means after placement with scan flip-flops and repair, before the clock tree and its hold repair. The specification estimates 58,000 cells per cache, 62,000 in home and 31,000 in the top's own logic. The cache keeps its estimate as its target. The home and top figures above are corrected from their synthesis, as described below, because no logic is added or removed to reach a size. The ``cells`` value in each level's locked limits stays at twice the specification's estimate (116,000, 124,000 and 62,000). Sign-off fits this machine up to about 110,000 synthesized cells in one level, and every level's latest synthesis is below that. The block as planned comes to about 353,500 placed cells against the specification's 325,000. As placed in fdb_cache-r12 (70,939 cells a cache), fdb_home-r9 (99,161) and fdb_top-r6 (24,511 of the top's own) it comes to about 407,400, and after the finishing stage of fdb_cache-r14, fdb_home-r14 and fdb_top-r12 to 477,389.

=========================  ==============  ===========  =========  ===================================
Netlist                    RTL             Synthesized  Placed     Run
=========================  ==============  ===========  =========  ===================================
fdb_cache, 40 entries      commit e55471d  96,740       107,196    fdb_cache-r3
fdb_cache, 8 entries       commit 9048349  65,956       74,370     fdb_cache-r9
fdb_cache, 20 chains       commit 3645d96               70,472     fdb_cache-r10
fdb_cache, port buffers    commit 3645d96               70,882     fdb_cache-r11
fdb_home                   commit 247f7d0  91,869       105,296    fdb_home-r2 (synthesis), fdb_home-r3
fdb_home                   commit 12c91fa  83,349                  Synthesis only, no run record
fdb_home, 26 chains        as in the run   85,226       98,382     fdb_home-r4
fdb_home, port buffers     as in the run                99,056     fdb_home-r8
fdb_top, own logic         as in the run   19,351       26,122     fdb_top-r2
fdb_top, own logic         commit 1705781               24,864     fdb_top-r5
=========================  ==============  ===========  =========  ===================================

The clock tree and hold repair then add about 8,000 cells to a cache (79,023 in fdb_cache-r11) and about 8,200 to home (107,226 in fdb_home-r8). After the finishing stage the cache holds 82,884 cells (fdb_cache-r14), home 115,780 (fdb_home-r14) and the top's own logic 30,073 (fdb_top-r12). Home is now below its ceiling of 124,000, which its global route in fdb_home-r3 (125,346) had passed.

Miss-CAM depth
~~~~~~~~~~~~~~

The sizing parameter is ``MCAM_ENTRIES``, the miss-CAM depth of each cache, a constant in ``fdb_pkg``. The specification plans 40 and accepts 8 to 48. The depth must also be a multiple of 4, because the miss CAM has one bank of entries for each lane and each bank holds one entry for the head beat, so the accepted values are 8, 12 and so on up to 48. The depth limits only the miss rate that the pipes sustain at full rate.

The rule is that ``MCAM_ENTRIES`` takes the accepted value whose placed cache comes nearest 58,000 cells. With 40 entries the cache placed at 107,196 cells (fdb_cache-r3). With 8 entries it synthesized at 65,956, placed at 74,370 and routed at 88,365 (fdb_cache-r9). Eight is the least accepted value and still above the target, so ``MCAM_ENTRIES`` is 8. Note that the RTL also changed between the two runs, so the drop of about 31% is not due to the depth alone. Most of the cache's 18,609 registers (fdb_cache-r9) lie outside the miss CAM, so the cache stays above 58,000 at any accepted depth.

Home and top corrections
~~~~~~~~~~~~~~~~~~~~~~~~

Home synthesized at 91,869 cells (fdb_home-r2, commit 247f7d0), far above the estimate of 62,000. A second RTL pass took it to 83,349 cells with 23,468 registers (commit 12c91fa) without a change at the ports. The estimate did not allow for the per-bank write buffers, the pipeline registers of H1 to H6 and the SEC-DED encoders and decoders, all four times over. In addition, every ASAP7 scan flip-flop has only an inverted output, so a register whose polarity synthesis keeps carries an inverter. The plan is therefore corrected to about 95,500 placed cells, an estimate that applies fdb_home-r3's growth from synthesis to placement (105,296 over 91,869) to the 83,349 synthesized cells.

The top's own logic synthesized at 19,351 cells and placed at 26,122 (fdb_top-r2), under the 31,000 estimated. Its plan is corrected to about 26,000 placed cells.

Cache partition
---------------

Each request beat becomes four lookups: packet 0 DA, packet 0 SA, packet 1 DA and packet 1 SA. In this section a lane is one of these four lookup lanes (0 to 3), not a packet lane of the pipe interface. Each lane reads its own copy of the table, so four lookups complete every cycle. The table holds 512 entries in 64 sets of 8 ways. Valid bits and a victim pointer for each set are flip-flops, so a reset or an invalidation never writes an SRAM.

Hit pipeline
~~~~~~~~~~~~

Stages are counted from the edge that accepts the request beat.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      Input register at the north pins
2      Hash, valid bits and SRAM address
3      SRAM read, captured in flip-flops beside the macro pins
4      Tag compare and parity check
5      Miss-CAM compare of the four lookups, one fill and one invalidation
6      Miss-CAM allocation and result-queue write
7      Output register
=====  ==================================================================

When no older result is waiting, a hit accepted at edge t is offered on the result port after edge t+6 and taken at edge t+7, so it returns in 7 cycles. With every lookup hitting, the four pipes together take 8,000 packets in 1,000 cycles. A parity error on any way clears that entry's valid bit, and the lookup is treated as a miss, so the entry is fetched again. A pipe that holds its result ready low stalls only its own cache.

An SA hit whose port differs from the ingress port returns ``moved``, and for a dynamic entry the cache sends a ``REQ_MOVE``. Every cache entry and every miss-CAM entry has a seen bit. The first SA hit on a dynamic entry after each age period boundary, or the first SA lookup answered by a found miss-CAM entry, sets it and sends a ``REQ_REFRESH``, so active stations do not age out while they are cached. A source lookup sent to home sets it as well, and static entries send no refresh. ``INV_AGE_TICK`` clears every seen bit.

Each packet's SA lookup can send one move or refresh, so a beat sends up to two. They wait in a 20-entry side queue for the request port, which they share with misses in turn, so the queue sends at most one a cycle. The cache lowers ``pipe_req_ready`` unless the side queue has room for two requests from the next beat and from every beat accepted ahead of it that has not yet pushed its own, so no move or refresh is ever lost. Sixteen entries cover the eight beats from the ready decision to the push, and the other four let a few requests wait for the port without costing a beat. After a boundary, refreshes come at up to two a beat and leave at one a cycle, so a pipe whose source hits are mostly first hits in the period runs at about half rate until its active entries are refreshed. The interface gives the figures.

Miss CAM
~~~~~~~~

The miss CAM has ``MCAM_ENTRIES`` entries in four banks, one for each lane, so ``MCAM_ENTRIES`` must be a multiple of 4. In stage 5 it compares the four lookups, one fill and one invalidation with every entry, and allocation follows in stage 6, each lane from its own bank.

=============  ====================================================================
Field          Meaning
=============  ====================================================================
state          Free, pending, filled, poisoned or installing
key            The full key
source         Allocated by an SA lookup, which sent a ``REQ_SOURCE``
ingress port   Ingress port of that SA lookup
fill data      Found, port, static and moved, as the fill gave them
waiters        Queued and in-flight result lanes that this entry answers
=============  ====================================================================

The rules for entries are these.

* Lookups of one key in the same cycle, or in the cycle of its allocation, merge into one entry. A DA lookup can merge into any pending entry of its key. An SA lookup merges only into a pending source lookup with the same ingress port, because only a source lookup makes home learn or move the station. Otherwise it allocates an entry of its own.
* A miss sends one request to home: ``REQ_LOOKUP`` for a DA lookup, ``REQ_SOURCE`` with the ingress port for an SA lookup. The cache sends at most one request per cycle.
* A filled entry whose fill found the key answers its key in stage 5 like a hit, until it is installed or given up.
* A not-found fill answers only the lookups already waiting on its entry. From then on the entry matches no new lookup, so a station learned later is found by the next lookup. A lookup that merged into the entry before the fill arrived can still report not found for a station learned meanwhile, because a learn sends no invalidation.
* Four entries are reserved for the beat at the head of the result queue, one for each lane. A new miss allocates only while its lane's bank has at least two free entries, so the last one is always left for the head, which can then fetch all four of its lookups again. An entry taken for the head matches no other lookup.
* When a new miss finds its bank with no entry to spare, one idle found entry of that bank is given up without being installed. An entry is idle when it has no waiters, is not being installed and will not be installed (installs are off, or its install was skipped).
* A new miss that finds no entry it may take is marked for refetch and is fetched when its beat reaches the head of the queue. No lookup is dropped, and the pipeline never stalls for an entry.

Result queue
~~~~~~~~~~~~

The result queue holds 32 beats and releases them in order. Every queued or in-flight result lane carries either the set and way of its hit or the index of the miss-CAM entry that answers it. One cycle after a fill, its answer is written into every queued lane that waits on the entry, and the entry's waiter count drops by that number. An answered lane then holds its port and found bit like a table hit, and an invalidation of its set converts it by set alone. Lanes in the head slots are not answered this way and read the entry when they leave. An answer is not written while its entry is poisoned or while an invalidation is being searched. A miss-CAM entry is kept until no queued or in-flight lane waits on it, so a not-found entry is freed about one round trip after allocation. ``pipe_req_ready`` is low when the queue cannot take every beat in stages 1 to 6. A miss round trip of about 20 cycles is covered by the 32 beats at full rate.

Fills and installs
~~~~~~~~~~~~~~~~~~

A fill never waits for a lane slot. It writes its miss-CAM entry (named by the fill's ``tag``), and that entry answers the waiters. Every fill of a source lookup carries the ``moved`` flag, which is 1 when home found the key at another port.

Installing the entry in the table is a separate step that may be skipped, because the 64x256 macro has one port and no write mask. Only one install is in flight per cache, and installs are off while CONTROL bit 0 is 0.

#. The victim way is chosen by the set's victim pointer, which skips every way that a queued or in-flight result names. If all eight ways are named, the entry is not installed.
#. The victim's valid bit is cleared and the install starts only when no queued or in-flight result names that way and no lookup of that set is in stages 2 to 4. Otherwise the install waits.
#. The victim word is read from one copy in an idle lane slot, and the new entry is merged into it.
#. Each of the four copies is written in an idle slot of its own lane.
#. The valid bit is set after the fourth write.

Invalidation
~~~~~~~~~~~~

Once the cache accepts an invalidation for key K, no later result carries the old entry and no older fill installs. A result beat that is already offered on the result port at acceptance is ordered before the invalidation. Acceptance allocates nothing and never waits for a fill or for the result port, so it completes within a fixed number of cycles.

The invalidation port is captured in flip-flops, and ``inv_ready`` is raised for one cycle only after a waiting message has been seen, so the cache knows the accepting edge one cycle ahead. The output register loads no beat on that edge, and the hold below covers the cycle after it, so every beat first offered after acceptance is checked. This costs one result cycle for each invalidation. Each lane that the invalidation marks is then fetched again at the head of the queue, which holds the result port for about one round trip.

#. In the cycle of acceptance the miss CAM compares K with every entry. It poisons pending and installing entries of K, so that their fills are discarded and an install of K is cancelled, and it stops filled entries of K from matching new lookups. The waiters of all of them are marked for refetch. An invalidation takes priority over a fill of the same cycle.
#. K's set is known from its hash at acceptance. Every queued and in-flight hit on that set (stages 5 to 7 and the queue) is held from the output register until the way is known.
#. The cache takes one lane slot to read the set and clears the valid bit of every way that holds K. K can be present in two ways.
#. Every held hit on a cleared way and every lookup of K still in stages 2 to 4 (compared by key) is marked for refetch.
#. A marked lane requests K again when its beat reaches the head of the queue, from its lane's reserved entry. If the entry that the head lane already holds for the refetch is poisoned in turn, the lane arms that same entry again rather than asking for a second one. A poisoned source lookup is sent again as a plain ``REQ_LOOKUP``, so its learn or move is not repeated. A hit that the invalidation converted is also requested again as a plain ``REQ_LOOKUP`` and never sends a move, because a packet taken before the move must not move the station back to the port that it left.

A poisoned entry stays allocated until its fill arrives, so a tag is never reused while a fill for it is outstanding.

Once a lane has sent a move, its result keeps ``moved`` at 1 through any refetch. The same holds for a lane whose source-lookup fill carried ``moved``. A lane waiting on a poisoned entry therefore requests K again only after that entry's fill has arrived, and it keeps the fill's ``moved`` flag while the rest of the fill is discarded.

A set invalidation (``INV_SET``, sent by home after an uncorrectable error) clears all eight valid bits of one set. Every hit and every miss-CAM entry on that set is then marked or poisoned as for a key.

Home partition
--------------

Each of the four shards holds 4,096 entries in 512 buckets of 8 ways and accepts one request per cycle. The shard is the point of coherence. It records which caches share each entry and invalidates them before any change to the entry can be seen.

Shard pipeline
~~~~~~~~~~~~~~

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
H1     Admission, arbitration between the request network, learn and age work and host commands
H2     SRAM address
H3     SRAM read through the bank mux, captured
H4     SEC-DED correction
H5     Compare and way select
H6     Fill response and writes
=====  ===========================================================================

The eight 256x128 macros of a shard form two banks (bucket bit 8) of four. Requests wait in one queue per bank ahead of H1, and H1 alternates banks whenever both queues hold requests. With hashed keys the two banks share the traffic, and the shard sustains one request per cycle. A stream whose requests all fall in one bank and all change their sharer or age word reaches only one request every two cycles, because that bank's 256x64 macro then needs a read and a write for each request.

Every write (sharer and age words, learned and moved entries, corrected words and sweep updates) goes through the write buffer of its bank, which holds sharer words and single table words and forwards them to reads. An operation writes at most one table word and its bucket's sharer word, and a write that changes nothing is skipped. The buffer drains in any cycle in which its bank is not read. H1 admits an operation that can write only while the buffer has a free entry reserved for it, counting every writing operation already in H1 to H6, so no write is lost. H5 decides an operation's writes and H6 applies them. H1 leaves at least one cycle between two operations on one bucket, so that H5 never needs the result of the operation in H6, and writes still in H6 or in the buffer are forwarded to H4.

Admission
~~~~~~~~~

Lookups never wait on the invalidate network or on the notification stream.

* An operation that answers with a fill is admitted only when the shard's fill queue has room for it.
* A move, an age step or a host command is admitted only when the shard's invalidation queue has room for every invalidation that it can send.
* An age step or a host command also waits for room in the notification queue. Each shard queues eight notifications, and its last two places are kept for age-outs.
* A learn or a move that finds its shard's queue holding six notifications, the one in H6 included, is dropped and counted, and the station's next packet learns or moves it again. The fill of its source lookup is still sent.
* H1 admits a source lookup without waiting for the invalidation queue, as it does a plain lookup. A source lookup that finds the station at another port moves it only when H5 finds room in the shard's eight-entry invalidation queue for its invalidations, counting those of every operation in H2 to H6 and keeping one entry for the operation that H1 may admit in the same cycle. H1's own test counts the source lookups in H5 and H6 as well, so the queue never overflows. Otherwise the move is dropped and counted (home counter 4), the station keeps its old port, and the fill returns the old port with ``moved`` set and makes the requester a sharer. The station's next packet from the new port moves it again.

Learning and aging
~~~~~~~~~~~~~~~~~~

The learn and age work runs in every shard pipeline. A central unit handles the host streams.

* A source lookup that misses inserts the key with the ingress port into a free way as a dynamic entry and notifies the host. When the bucket is full, the learn is dropped and a table-full notification is sent.
* A source lookup or a ``REQ_MOVE`` that finds a dynamic entry at another port rewrites the port, invalidates the sharers and notifies the host. A static entry is never moved.
* An age sweep visits every bucket once per age period. Each dynamic entry's age is incremented, saturating at 7. An entry whose age reaches ``AGE_LIMIT`` is removed, its sharers are invalidated and the host is notified. At each period boundary the shard sends ``INV_AGE_TICK`` to every cache.
* A refresh, or any source lookup that reaches home, clears the entry's age. ``AGE_LIMIT`` is at least 3, because a refresh can arrive anywhere in a period.
* Static entries come only from host commands and never age. Host commands and their replies are two-beat AXI4-Stream messages.
* A flush of dynamic entries removes one way per operation, visiting the two banks in turn, and sends that entry's sharers a key invalidation at once. Each shard sends at most one flush invalidation in 32 cycles. A shared way that finds none due is left and visited again. A cache takes one key invalidation in six cycles, so a move's invalidation waits behind at most one flush invalidation of each shard and is accepted about 31 cycles after it leaves H6.
* When sweep work and requests both wait, they take turns in H1. Outside a flush, a sweep that owes two or more age steps goes first.
* Owed age steps are counted, never dropped. A shard that owes 12 stops the age timer of the whole block until every shard owes fewer, so the step and tick of the timer wait as well.

After ``rst_n`` each shard clears all its macros in 256 cycles, and its request ready stays low until then.

Errors
~~~~~~

A corrected single-bit error is written back and counted. An uncorrectable error in a word clears both of its entries, because neither key can be trusted. Home then sends a set invalidation for cache set ``{bucket[3:0], shard}`` to the sharers of both entries (to all four caches if the sharer word's parity also fails), counts the error and notifies the host. A sharer byte with bad parity is taken as shared by all four caches with age 0, and it is written back corrected.

Top level and networks
----------------------

The top contains three separate networks. Each has round-robin arbitration for every destination, small queues and one register stage in the network strip near the destination. Each network delivers the messages from one source to one destination in order, and the three networks are not ordered with respect to each other.

=============  ===========================  ==========================================  ==========================================================================
Network        Direction                    Payload                                     Flow control
=============  ===========================  ==========================================  ==========================================================================
Request        4 caches to 4 shards         ``req_msg_t``, routed by ``index[1:0]``     valid/ready
Fill           4 shards to 4 caches         ``fill_msg_t``                              valid/ready at the shards, one fill per cycle into each cache, always taken
Invalidate     shards to caches             ``inv_msg_t``, routed by the sharer mask    valid/ready
=============  ===========================  ==========================================  ==========================================================================

Caches always take fills and take invalidations within a fixed time, and shards admit invalidating work only when it fits. No network therefore waits on another, and a pipe that holds its result ready low stalls only its own cache.

Configuration ring
------------------

The ring is 8 bits wide with valid and ready on ``ring_clk`` (250 MHz, asynchronous to ``clk``). It runs from ``ring_in`` through ``u_home``, ``u_cache0``, ``u_cache1``, ``u_cache2`` and ``u_cache3`` to ``ring_out``. Because the four caches are identical, a node is addressed by hop count. Each node decrements the count of a passing frame and takes the frame whose count is zero. The top holds ``ring_in_ready`` low until four ring cycles after its own ring reset synchronizer releases, which is later than any node's. The frame format and the register map are given in the Havre-FDB interface specification, section Configuration ring.

Configuration lives in ``ring_clk`` registers. Each partition keeps ``clk``-domain copies, loaded by a commit whose request and acknowledge cross through two-flop synchronizers. The commit is a four-phase handshake, and the copies load only on a rising request, so a reset that drops the request is never taken as a commit, whichever domain is reset. Status counters cross the other way by the same handshake.

Memory organization
-------------------

=================  ===============  ==========  ===================  ====================================================
Macro              Size (um)        Area (um²)  Count                Contents
=================  ===============  ==========  ===================  ====================================================
fakeram7_64x256    33.25 x 46.80    1,556       8 per cache          One copy per lane, ways 0 to 3 in one macro and ways 4 to 7 in the other, addressed by set
fakeram_256x128    16.72 x 84.00    1,404       8 per shard, 32      Two banks of four, a bucket is one word in each macro of its bank
fakeram_256x64     16.72 x 42.00    702         2 per shard, 8       One per bank, the bucket's sharer masks and ages
=================  ===============  ==========  ===================  ====================================================

All three have one port, no write mask, and every pin on the left edge in M4. Reads return 218 ps after the clock edge in the typical-only views, with 50 ps of setup and hold on every input. ``fakeram7_64x256`` ships no simulation model, so the project writes its own, and the RTL never relies on the kit models' OR-on-write. The RTL reaches the macros only through the wrappers ``fdb_sram_64x256``, ``fdb_sram_256x128`` and ``fdb_sram_256x64``.

Hash and entry formats
----------------------

A key is 60 bits, ``{vlan[11:0], mac[47:0]}``. One hash is used everywhere.

==============  ================================================================
Name            Definition
==============  ================================================================
fold            ``key[21:11] ^ key[32:22] ^ key[43:33] ^ key[54:44] ^ {6'b0, key[59:55]}``
index           ``key[10:0] ^ fold``
shard           ``index[1:0]``
home bucket     ``index[10:2]``, bank ``index[10]``, SRAM address ``index[9:2]``
cache set       ``index[5:0]``, equal to ``{bucket[3:0], shard}``
==============  ================================================================

Because ``fold`` depends only on ``key[59:11]``, home recovers the full key from an entry's tag and its bucket and shard.

A cache entry is one 64-bit way of a 256-bit macro word. Way w lies in bits ``[64(w mod 4)+63 : 64(w mod 4)]`` of the macro that holds it.

=======  ======  ====================================================
Bits     Field   Meaning
=======  ======  ====================================================
[53:0]   tag     ``key[59:6]``
[61:54]  port    Port or LAG
[62]     static  The entry is static, so a source hit at another port sends no move
[63]     parity  Even parity over the 64 bits
=======  ======  ====================================================

A home data word is a 128-bit Hsiao (128,120) SEC-DED word with two entries. Macro m of a bank holds ways 2m and 2m+1 of each bucket.

==========  ============================================
Bits        Field
==========  ============================================
[59:0]      Entry of way 2m
[119:60]    Entry of way 2m+1
[127:120]   Check bits
==========  ============================================

==========  ======  ==================================================
Entry bits  Field   Meaning
==========  ======  ==================================================
[48:0]      tag     ``key[59:11]``
[56:49]     port    Port or LAG
[57]        spare   Written as 0
[58]        static  Written by a host command, never aged or moved
[59]        valid
==========  ======  ==================================================

The 256x64 macro of a bank holds one byte per way of each bucket, way w in bits ``[8w+7:8w]``.

========  =======  ==================================================
Bits      Field    Meaning
========  =======  ==================================================
[3:0]     sharers  Bit c is 1 when cache c may hold the entry
[6:4]     age      Age periods since the last refresh, saturating at 7
[7]       parity   Even parity over the byte
========  =======  ==================================================

Partition boundaries
--------------------

The message formats are the packed structures of ``fdb_pkg``. Every partition port below is driven by or captured in a flip-flop of the partition that owns it, and placement buffers every signal port. Home's fill, invalidation, notification and ``ring_out`` output registers hold their beat with a mux into plain flip-flops, with no clock gate, and their ready only selects between hold and load.

fdb_cache (four copies, no instance identity)

=====================  =================  =========  ====================================================
Port                   Width              Direction  Meaning
=====================  =================  =========  ====================================================
clk, rst_n             1                  in
ring_clk, ring_rst_n   1                  in
scan_en, test_mode     1                  in
scan_in, scan_out      CACHE_SCAN_CHAINS  in, out
pipe_req_*             as the top         in/out     The pipe request port, named as at the top without ``pipe{p}``
pipe_rsp_*             as the top         in/out     The pipe result port
req_valid, req_ready   1                  out, in    Request to the home partition
req_data               REQ_BITS           out        ``req_msg_t``
fill_valid             1                  in         One fill per cycle, always taken
fill_data              FILL_BITS          in         ``fill_msg_t``
inv_valid, inv_ready   1                  in, out    Invalidation from the home partition
inv_data               INV_BITS           in         ``inv_msg_t``
ring_in_*, ring_out_*  8 and 1            in/out     Ring node, as at the top
=====================  =================  =========  ====================================================

fdb_home

========================  =====================  =========  ====================================================
Port                      Width                  Direction  Meaning
========================  =====================  =========  ====================================================
clk, rst_n, ring_clk,     1                      in
ring_rst_n, scan_en,
test_mode
scan_in, scan_out         HOME_SCAN_CHAINS       in, out
req_valid, req_ready      SHARDS                 in, out    One request port per shard
req_data                  SHARDS*HOME_REQ_BITS   in         ``home_req_t``, shard s in slice s, ``cache`` is the source cache
fill_valid, fill_ready    SHARDS                 out, in    One fill port per shard
fill_data                 SHARDS*HOME_FILL_BITS  out        ``home_fill_t``, ``cache`` is the destination
inv_valid, inv_ready      SHARDS                 out, in    One invalidation port per shard
inv_data                  SHARDS*HOME_INV_BITS   out        ``home_inv_t``, ``sharers`` are the destinations (never zero)
host_cmd_*, host_ntf_*    as the top             in/out     Host streams
ring_in_*, ring_out_*     8 and 1                in/out     Ring node
========================  =====================  =========  ====================================================

An invalidation of kind ``INV_AGE_TICK`` goes to every cache and marks an age period boundary, at which each cache clears its seen bits. Kind ``INV_SET`` carries the cache set in ``key[5:0]``.

The request kinds are ``REQ_LOOKUP`` (destination miss), ``REQ_SOURCE`` (source miss, for which the home partition learns or moves with ``port``), ``REQ_MOVE`` (source hit at another port of a dynamic entry) and ``REQ_REFRESH`` (first source hit in an age period). Only lookups and source lookups are answered by a fill, which carries the requester's miss-CAM ``tag``. ``moved`` in a fill is 1 when a source lookup found the key at another port.

Shared modules
--------------

Every partition uses the same wrappers and ring node.

``fdb_reset_sync`` (``clk``, ``arst_n``, ``test_mode``, output ``rst_n``)
   Asserts ``rst_n`` asynchronously with ``arst_n`` and releases it two ``clk`` edges after ``arst_n`` rises. In test mode the output is held high, so scan shift never resets the logic. Its flip-flops are not scan cells.

``fdb_sync_bit`` (``clk``, ``rst_n``, ``d``, output ``q``)
   Two-flop synchronizer with a synchronous reset to 0.

``fdb_clock_gate`` (``clk``, ``enable``, ``test_mode``, output ``gated_clk``)
   One ICGx1_ASAP7_75t_R with its test enable on ``test_mode``.

``fdb_ring_node`` with parameters ``NODE_TYPE`` (8 bits), ``CONFIG_REGS`` (registers at 0x02 upwards), ``CONFIG_RESET`` (``CONFIG_REGS*8`` bits, register 0x02 in the low byte) and ``COUNTERS``

   ==========================  ================  =========  =============================================================
   Port                        Width             Direction  Meaning
   ==========================  ================  =========  =============================================================
   ring_clk, ring_rst_n        1                 in         Ring clock and its synchronized reset
   clk, rst_n                  1                 in         Core clock and its synchronized reset
   ring_in_valid/ready/data    1, 1, 8           in/out     Upstream ring beats
   ring_out_valid/ready/data   1, 1, 8           out/in     Downstream ring beats
   config_copy                 CONFIG_REGS*8     out        clk-domain copies, register 0x02 in bits [7:0]
   config_loaded               1                 out        1 from the end of the first commit after ``rst_n``
   config_commit               1                 out        One clk cycle when the copies load
   counters                    COUNTERS*16       in         The partition's saturating clk-domain counters, counter n in bits [16n+15:16n]
   ==========================  ================  =========  =============================================================

   The copies are named ``config_copy`` because ``config`` is a SystemVerilog keyword. The node holds ``ring_in_ready`` low while ``ring_rst_n`` is asserted, through an AND with the reset so that it falls without a clock edge. After ``rst_n`` it requests the automatic commit itself. Register 0x03 (INJECT) is one of the config registers, and a partition uses it once for each ``config_commit`` that finds it non-zero.

Clocks, resets and modes
------------------------

==========  ==========  ==============================  ==========================================
Clock       Port        Period                          Domain
==========  ==========  ==============================  ==========================================
clk         clk         952 ps (1.05 GHz)               Lookup, network, home and learn logic
ring_clk    ring_clk    4.0 ns (250 MHz), asynchronous  Configuration ring and its registers
==========  ==========  ==============================  ==========================================

=====  ==================  ==================================================
Mode   scan_en, test_mode  Clocks
=====  ==================  ==================================================
func   0, 0                As above. Capture in test is timed by this mode
shift  1, 1                Both clocks at 10 ns (100 MHz)
=====  ==================  ==================================================

Each mode has its own SDC for each level. Uncertainty is 30 ps for setup and 10 ps for hold on every clock in both modes.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low, asserted asynchronously and released through an ``fdb_reset_sync`` in each partition and in the top. All other flip-flops take a synchronous reset from that synchronizer, or none, because the ASAP7 scan flip-flop has no asynchronous reset.

* ``rst_n`` alone clears all lookup state and the ``clk``-domain copies. The copies then reload from the ring registers by an automatic commit, and only then does each port raise its ready.
* ``ring_rst_n`` alone returns the ring registers to their defaults and drops ring traffic in flight. The copies keep their last committed values, so lookups continue.
* No port accepts a transfer while the logic behind it is in reset. Each ready output is its flip-flop ANDed with the partition's synchronized reset, which asserts asynchronously, so ready falls with the reset and not at the next edge. The path from reset to ready is bounded by ``set_max_delay`` as an asynchronous path. In home each shard's ``req_ready`` and the ``host_cmd_tready`` output have a ready reset synchronizer of their own, placed near their pins, because a single one had to reach all five over up to 470 um.

Floorplan
---------

The die is a rectangle of 1,050 x 353.43 um, 2.97 to 1. The four caches stand in a row along the north edge, each under its own pipe pins, with plain channels of 12 um between them and margins of 7 um at the west and east ends. Home fills the south row, with shards 0 to 3 from west to east so that shard s lies below cache s. Between the rows a network strip of 45 um holds the top's own cells in one band and its horizontal buses. The north margin holds the clock trunk and the pipe port buffers, and the south margin the ring, scan and test port buffers. The middle third of the east edge stays free of pins for rev B's host streams.

Partition sizes
~~~~~~~~~~~~~~~

The first sizing used the specification's cell estimates at 62% utilization, counted as cells and macros over the core, and gave a die of 950 x 310 um with caches of 225 x 143 um and home at 936 x 101 um. The caches and home synthesized far above their estimates (see Levels and sizes), and with the cache width fixed at 225 um their rows grew to 187.38 and 121.77 um, so the die came to 950 x 375.30 um, 2.53 to 1 (fdb_top-r12).

The outline is therefore derived from the areas as built, with the widths chosen for the ratio. The layout flow sizes each partition's core from its synthesized cell area, grown by a quarter for scan, hold repair, the clock tree and timing repair, plus its macros, at 62% utilization. Home's core comes to 111,979 um² (fdb_home-r24). The cache's core comes to 245.68 x 170.10 um, so its outline is 250 x 174.42 um (fdb_cache-r29). Each partition keeps a 2.16 um margin between core and outline.

==========  ===================  ===========================  ============  ==================
Level       Outline (um)         Core (um)                    Area (um²)    Specification
==========  ===================  ===========================  ============  ==================
fdb_cache   250 x 174.42         245.68 x 170.10              43,605        at most 44,000
fdb_home    1,036 x 112.86       1,031.68 x 108.54            116,923       at most 119,000
fdb_top     1,050 x 353.43                                    371,102       at most 373,000
==========  ===================  ===========================  ============  ==================

The cache width follows from the die. Four caches and three 12 um channels make a row of 1,036 um, and the 7 um end margins make the die 1,050 um wide. Home spans the same 1,036 um. The die height is the sum of a 9.18 um south margin, home (112.86 um), the 45.09 um strip, the cache row (174.42 um) and an 11.88 um north margin, which is 353.43 um in fdb_top-r38. The ratio is 2.97 to 1. Every height is a whole number of 0.27 um rows, so home's core holds 402 rows and the cache's 630.

The caches keep their macro columns. Each lane's two macros are stacked 109.6 um tall (two 46.8 um macros and a 16 um channel between them), which leaves about 27 um north of the stack for the pipe registers under the pipe pins and 27 um south of it for the network logic, 25 um each once the 2.16 um macro halo is taken off. The extra 25 um of width goes to the three channels between the columns, 24 um each beside lanes 0 and 3 and about 65 um in the middle for the miss CAM, result queue and control.

Home keeps its four shards side by side, now about 258 um each. The 84 um data macros stand on the south side of its 106 um core, so the north band for the request queues, the network ports and the learn and host unit is about 22 um tall, or 20 um beyond the macros' halo, 11 um less than before. The control channel of each shard grows from about 18 to 43 um and takes the logic that the north band loses.

The network strip stays 45 um tall, because its height is set by the buses and not by the cells. The busiest cut needs about 780 wires (see Network strip), and 45 um gives about 1,230 tracks on M4 and M6 after the router's layer adjustment. The top's own cells, about 31,000 with the port buffers, need about 7,000 um² and take a band of about 28 um along the strip's length at 25%, which leaves 8 um clear of the partitions' pin rows on each side.

The 12 um north margin carries the clock trunk, the core reset buffers and a buffer beside every pipe pin, about 1,150 small cells in 28 rows above the caches' halos. The 9 um south margin carries a buffer beside every ring, scan and test pin. Both margins keep their rows and are fenced, so the placer puts nothing else there.

Network strip
~~~~~~~~~~~~~

Over a partition the top can use only M7, which is vertical, so every horizontal top-level bus runs in the strip on M4 and M6. The busiest cut is the one between caches 1 and 2.

=====================================  =========
Wires across the middle cut            Count
=====================================  =========
Requests (4 x 77)                      308
Invalidations (4 x 63)                 252
Host streams (2 x 67)                  134
Fills (4 x 18)                         72
Ready and ring lines                   about 15
Total                                  about 780
=====================================  =========

At pitches of 48 nm on M4 and 64 nm on M6, 45 um gives 937 and 703 tracks. After the router's layer adjustment of 0.25 that is about 1,230 tracks, so the buses take about 63%. Only three M6 straps run in the strip, all in the cell band, and they take about 36 of the tracks. The cell band shares M4 with its own local nets. The band stands in the middle of the strip, about 8 um clear of the partitions' pin rows above and below it, where the buses enter and leave the partitions. A 25 um strip would give only about 683 tracks (114%).

The host chains' cells stand in the band's south rows, as many rows as the host wires need on M6: 134 wires at the 64 nm pitch take 8.6 um, which is 32 rows. Each chain's legs run straight along those rows, so with the 15 rows first used (4 um, 63 M6 tracks) the router put a third of the command chains' wire on M4, which has 1.7 times the resistance of M6, and sign-off missed the host budget by 37.3 ps (runs/host-streams-r2.rst).

The global route leaves overflow against the adjusted capacity, all on horizontal edges in the cell band that still have free tracks: 1,970 tracks in fdb_top-r19, most between x = 400 and 550 um, where home's host pins, the host cells and the network logic meet. The detailed route closes with no violation (runs/top-groute-r1.rst).

Macro placement
~~~~~~~~~~~~~~~

Every macro stays in R0 or MY, so its pins (left edge, M4) stay on a vertical edge, and every pin edge faces a channel of at least 14 um. Narrower rows beside a macro get no tap cells.

In a cache, each lane's two macros are stacked (ways 0 to 3 north of ways 4 to 7) with a 16 um channel between them, 109.6 um tall. From west to east the columns are lane 0 (MY), a 24 um datapath channel, lane 1 (R0), the central logic (miss CAM, result queue, install and invalidation control) of about 65 um, lane 2 (MY), a second 24 um channel and lane 3 (R0). Each channel holds the capture registers, tag compare and write data of the two lanes whose pins face it, beside 2 x 512 macro pins. Every macro has a halo of 2.16 um. The stacks stand in the middle of the cache's height, with the pipe registers in a band of about 27 um to the north and the network logic in one of about 27 um to the south.

In home, each shard is about 258 um wide. The bank-0 and bank-1 macros of each word column are placed as a mirrored pair (bank 0 in MY on the west, bank 1 in R0 on the east) with their pin edges facing a 14 um channel, which holds the bank mux and the capture register. A pair is 47.4 um wide, and four pairs take 190 um. The two 256x64 macros are stacked in the middle of the shard in MY, with their pins facing a control channel of about 43 um that holds the shard's pipeline control. From west to east a shard reads pair 0, pair 1, the sharer stack, the control channel, pair 2 and pair 3. Where the pin-free edges of two macros meet, they stand one halo (2.16 um) apart and the gap is blocked, so that no row is left there without a tap. The macros stand on the south side of the row, and a north band of about 22 um holds the request queues and network ports. The learn and host unit sits in that band at the middle, between shards 1 and 2, with the host stream pins at the middle of home's north edge.

Pins
~~~~

Pins on the north and south edges are on M5 and those on the west and east edges on M4, at the 0.048 um track pitch with at least four tracks between pins.

============================  =====================================================================
Pins                          Place
============================  =====================================================================
Pipe p request and result     North edge, above cache p
clk, rst_n                    North edge, at the middle (above the channel between caches 1 and 2)
Host streams                  West edge, within the strip (rev B: east edge, middle third)
Ring, ring_clk, ring_rst_n    South edge
Test ports                    South edge (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
============================  =====================================================================

The host stream pins of rev A and rev B lie equally far from the learn and host unit, about 520 um, so the rev B move needs only new buffers on the 134 host nets. Each host net has an INVx13 hub over its home pin and a chain of INVx13 repeaters along the strip toward its edge, seven on an output and five on an input, the last beside the pin as its port buffer, all held from repair. The wires are single width, because double width and spacing broke the deck's M6 rules or moved the nets to M2 and M4 (runs/host-chains-r1.rst). Home clocks its 67 host output flops, the notification flops and the ready flop of ``host_cmd_tready``, one stage ahead of their leaves and gives them the SLVT cell. This moves about 20 ps from the ``host_ntf_tready`` input path to the outputs, whose sum is what the chain's length fixes. Home's own hold limit on these outputs counts 100 ps of the top's chain, which takes at least 135 ps at the fast corner, so its hold repair adds no delay cell there. The 66 host command capture flops take a leaf of their own, fed from the net above the leaf that they sat on, so that they are clocked no earlier than home's median register. The hubs stay in both revisions, so the move rebuilds only the wire and the 804 repeaters between them and the edge pins, against 3% of the top's cells.

Rev B
~~~~~

Rev B is an ECO on rev A's routed databases, with the logic unchanged. It moves the host stream pins to the middle third of the east edge and meets the pipe budgets of 55%. Clock-tree cells and their locations stay frozen, and macros and partition outlines stay fixed. At most 3% of each level's standard cells may be added or moved, counted on rev A's routed database. On the final routes that is 2,255 cells in a cache (75,183 in fdb_cache-r20), 3,224 in home (107,497 in fdb_home-r21) and 849 in the top (28,308 in fdb_top-r18). The caches close their pipe paths at 58%, so that the ECO was expected to touch only the top. It touches the cache too, as the next paragraphs explain.

``make top-revb`` reads the top's finished database and writes rev B's as ``revb`` beside it, so rev A's stays as it is. It moves the host pins to the east edge in rev A's order, and moves each repeater and port buffer between a pin and its hub buffer east of the hub, at even steps, with every other cell locked. Because the east strip's upper layers were already taken, the chains are routed again together with every strip net that runs east of the hubs, ranked by their slack on estimated wires. Repair may then size up or add only the cells that the ECO moved. On the routed r13 top this moved 536 cells (1.71%) and added, removed and resized none (run revb-r1). On fdb_top-r17 it moved 670 and added one (2.34%), and setup then missed by 49.3 ps at the pipe inputs in sign-off, because the caches' 58% leaves the top 3% of the period, less than its port buffers and rev A's hold cells on the port nets took (run revb-r2). Rev A's top now keeps repair off its pipe input port nets and gives their port buffers the SLVT cell (run pipe-inputs-r1). On fdb_top-r18 the ECO moves 670 cells, 8 of them also resized (2.37%), and in the flow's timer every pipe input of rev B keeps at least 11.7 ps of setup. Sign-off reads the same database differently: 327 pipe request inputs miss 55% by up to 10.0 ps (run signoff-r3). Sign-off's extraction of the layout gives the top's clock pins 5 to 11 ps more insertion than the flow's own, which moves the reference register of every port budget (run revb-r3).

The cause of the miss lies in the caches. Each pipe request input passes three or four hold buffers between its pin and its input register, about 0.25 ns at the slow corner, and still keeps 47 ps of hold slack at the fast corner. ``make cache-revb`` is therefore a cache ECO under rev B's rules. It takes the hold buffers off the 234 request inputs (840 of them on fdb_cache-r28) and repairs hold again on extracted wires on those nets alone, against rev B's cache constraints, which close the request inputs at 62%, ``pipe_rsp_ready`` at 61% and the outputs at 58%. On fdb_cache-r28 it adds 495 cells, removes 690 and resizes 12 (1.50% of the cache's cells), and the clock tree keeps every cell and place (run revb-r15). Rev B's top reads the cache's rev B views, and its pipe inputs then keep at least 0.7 ps in sign-off (``pipe3_rsp_ready``), the request inputs far more (run signoff-r4). Home ships as it is in rev A. ``make clock-compare`` checks rev B's clock tree against rev A's cell by cell and counts each level's disturbance, and ``make check-revb-budgets`` holds rev B's constraints to the 55% pipe budgets, which the locked limits check only at 40%.

Clock tree
----------

The ``clk`` pin is at the middle of the north edge. The top's trunk runs along the north margin to a clock pin at the middle of each cache's north edge, and down the channel between caches 1 and 2 to home's clock pin at the middle of its north edge and to the top's own registers in the strip. No useful skew is used. Each partition gets a target latency, and the top adds delay on the shorter branches.

The limits are measured by ``make clock-tree`` on flat timing of the whole block, from the clock pin to every register and SRAM clock pin at the slow corner with the 5% derate.

=====================================  ==========  ===========================  ===================
Item                                   Limit (ps)  Measured (ps)                Run
=====================================  ==========  ===========================  ===================
``clk`` insertion, pin to any sink     640         439.2 to 520.4               make clock-tree
``clk`` skew across the block          120         81.2                         make clock-tree
``clk`` skew within a cache            60          40.2                         make clock-tree
``clk`` skew within home               60          48.8                         make clock-tree
``ring_clk`` insertion                 640         448.6 to 498.8               make clock-tree
``ring_clk`` skew across the block     120         50.1                         make clock-tree
=====================================  ==========  ===========================  ===================

The run read the finished databases of fdb_cache-r24, fdb_home-r28 and fdb_top-r25 (runs/skew-r1.rst). Every limit is met. At the fast corner the ``clk`` insertion is 284.4 to 364.8 ps, the block's skew 80.4 ps and home's 45.8 ps. Home's latest sink is a register of shard 0's notification queue. Each SRAM in home hangs on a buffer of its own beside its clock pin. One within 45 um of the nearest ungated leaf buffer is fed from the net ahead of that leaf; a farther one, of the eight at the row's ends, stands halfway to its feed and takes, of the net ahead of the leaf and the two above it, the one whose arrival on placement estimates lies nearest 20 ps after the registers' median, since those estimates overstate the long feeds. The top's own registers hang one delay buffer below their balanced place, since the top balances its branches on a global-route estimate that reads its own tree about 80 ps later, against the trunk to the caches, than extraction does; without it they came 35 to 80 ps before the caches' registers and set the block's skew at 122.9 ps.

The plan split the 640 ps into about 250 ps for the trunk (356 um to caches 0 and 3 on the first 950 um die, 393 um on the 1,050 um die) and 350 ps for the longest partition tree (468 um each way across home, now 516 um), leaving 40 ps. These were estimates. The flow measured the trunk at 175 ps to home and 205 to 207 ps to the caches (fdb_top-r2), and the partition trees at up to 427 ps in a cache (fdb_cache-r10) and 366 to 400 ps in home (fdb_home-r3), so the trees came out 70 ps or more over their share and the trunk 45 to 75 ps under it. The top balances the trunk on globally routed wires, adding delay ahead of the shorter branches until each branch's mean arrival lies within 20 ps of the latest (fdb_top-r2). Home's clock pin is therefore reached about 30 ps before the caches' pins.

Timing budgets
--------------

Of the 952 ps period, 30 ps is setup uncertainty, and a derate of 5% applies to cells and nets. The SRAM views are typical only and get a 10% derate, so the 218 ps read becomes 240 ps and these figures are estimates. Every macro output is captured in a flip-flop before any logic, except for home's bank mux.

=============================================  ==================================================================
Path                                           Budget
=============================================  ==================================================================
Register to register                           922 ps after uncertainty, before derate
SRAM read to capture (cache stage 3)           240 ps read, capture flip-flops beside the pins
SRAM read through bank mux (home H3)           240 ps read plus the mux in the pair's channel
Pipe pin to first register (rev A and rev B)   About 400 ps, against the rev B budget of 55%
Strip leg of a network                         Up to about 780 um (cache 0 to shard 3) in one cycle, about 435 ps (estimate)
Host streams                                   About 520 um of buffered top wire in either revision, about 285 ps (see below)
SRAM input hold                                About 50 ps on every SRAM input, repaired with the kit's HB delay cells
=============================================  ==================================================================

The first global routes of the top showed that two of these estimates did not hold. The host streams need about 280 ps for their 470 um of buffered wire, so against home's old 65% the ``host_cmd_*`` ends missed by up to 175.9 ps and the ``host_ntf_*`` ends by up to 112.4 ps (fdb_top-r1, fdb_top-r2). Home now captures and drives its host streams in flops at its pins and keeps 20% of the period (25% behind ``host_ntf_tready``), which leaves the top's buffered wire about 285 ps (238 ps). The late network ends of fdb_top-r2 (up to 144.7 ps) lay inside one destination's arbiter and data mux rather than on strip wire, and they passed at placement and global routing in fdb_top-r3.

Timing after routing
~~~~~~~~~~~~~~~~~~~~

After detailed routing the flow repairs timing again on extracted wires. Hold repair before routing works on estimated wires, and at ports whose flops sit early in the tree at the slow corner and late at the fast one it stacked two to five buffers where one was needed. The hold buffers on failing setup paths are therefore taken back and hold is repaired again on the extracted wires. Setup is then repaired to an aim of 5 ps, because sign-off read the routed cache's setup 2 ps below the flow. Scan flip-flops are kept from repair, so a scan flip-flop that still starts a path under 5 ps is swapped to its SLVT twin, which has the same footprint and pins and keeps the wires. The changed nets are then routed again.

The table gives the flow's own timer at the slow corner with derates on extracted wires, after the finishing stage. The top's figures rest on the partitions' views.

=========  =============  =======  =========  ========  =================
Level      Run            Cells    Setup WNS  Hold WNS  Router violations
=========  =============  =======  =========  ========  =================
fdb_cache  fdb_cache-r20  75,183   +0.1 ps    +12.0 ps  0
fdb_home   fdb_home-r21   107,497  +0.5 ps    +3.2 ps   0
fdb_top    fdb_top-r18    28,308   -17.4 ps   +9.8 ps   0
=========  =============  =======  =========  ========  =================

These are the databases on the outline near 3:1 (run outline-r1). The scan chains follow each clock tree, so hold repair adds 1,545 delay cells to a cache, 5,538 to home and 846 to the top, against 10,154, 15,289 and 7,272 before (runs scan-order-r1 and pipe-inputs-r1). The top's one miss is the host streams: over the 520 um from home's pins to the edge, the notification outputs and ``host_ntf_tready`` together come about 16 ps short, whichever of the two takes the slack (run host-streams-r1). fdb_top-r18 misses by 17.4 ps at home's ``host_ntf_tready`` input.

Flat timing of the whole block (``make flat-timing``) on these databases meets hold at both corners (+6.2 ps at the fast one) and passes shift mode, and misses functional setup by 43.2 ps at 78 host stream ends, the same shortfall seen from the whole block's mean arrival. The worst, ``host_cmd_tdata[44]``, has one 130 um leg of its chain at 85.7 ps where the others take 45 to 66 ps; on fdb_top-r17 the worst was 25.2 ps.

Hold repair at SRAM inputs uses HB cells rather than buffer chains, because about 2,100 inputs per cache and 5,000 in home need it. At most 25% of cells may be SLVT.

Port budgets
~~~~~~~~~~~~

The top's budgets are locked and count from the mean clock arrival at the port registers. Each partition's own budgets are derived from the top's timing and from what the flop at its pin needs, and they are kept with their derivation in that partition's constraints, not locked. The shares below are the part of the period left outside the partition in the functional mode. The earliest input is the minimum input delay that sign-off counts, so a negative figure lets the data change before the mean arrival.

Every partition port that carries a signal is driven by or captured in a flip-flop at the pin, and placement puts a buffer between the pin and that flop or its logic. A pin flop needs about 20% of the period for clock to output and local wire. A capture flop needs about 30% for its setup, the 5% derate between its clock and the reference register's (about 40 ps) and the hold delay cells that the same derate calls for at the fast corner.

=========  ==========================================  ===============  ==============  ================================================================================
Level      Ports                                       Outside share    Earliest input  Reason
=========  ==========================================  ===============  ==============  ================================================================================
fdb_top    pipe request and result                     40% (rev B 55%)  0               The specification's limit
fdb_top    host streams                                50%              0               The specification's limit, which leaves 476 ps inside the block
fdb_top    ring                                        45% of 4 ns      0               The specification's limit
fdb_cache  pipe request and result                     58%              -20 ps          Rev B's 55% and 3% for the top's port buffer; rev B's cache takes the requests at 62% and ``pipe_rsp_ready`` at 61%
fdb_cache  req_valid, req_data                         80%                              Pin flops, so the top gets 762 ps for the shard hash and load enables
fdb_cache  req_ready                                   65%              0               It loads the request register through a clock gate up to 150 ps ahead of the reference
fdb_cache  fill_valid, fill_data, inv_valid, inv_data  70%              0               Capture flops, so the top gets 666 ps from its destination register
fdb_cache  inv_ready                                   80%                              A flop ANDed with the reset, and the top's destination logic takes the rest
fdb_home   req_valid, req_data                         70%              20 ps           Capture flops at each shard's pins, as for the cache's fills
fdb_home   req_ready                                   70%                              A flop ANDed with the shard's own ready reset synchronizer beside the pin
fdb_home   fill_valid, fill_data, inv_valid, inv_data  70%                              Pin flops up to 100 ps late in home's tree
fdb_home   fill_ready, inv_ready                       65%              20 ps           The ready selects hold or load for the output flops of its port
fdb_home   host streams except host_ntf_tready         80%              100 ps          Pin flops keep 20% of the period (190 ps), and the top's wire gets about 285 ps
fdb_home   host_ntf_tready                             75%              100 ps          It selects hold or load for the 65 notification output flops
all        ring ports                                  70% of 4 ns      0               ``ring_rst_n`` reaches ``ring_in_ready`` across home in up to 860 ps
all        scan_in, scan_out                           40%              0               Of the period of the chain's clock in both modes, as for a pipe port at the top
all        scan_en, test_mode                          0% in func       0               Static in functional use and held by case analysis in sign-off
all        scan_en, test_mode                          40% in shift     0               Of either clock's period
=========  ==========================================  ===============  ==============  ================================================================================

A cache's pipe inputs may change 20 ps before the cache's mean arrival, because the top wires each pipe pin straight to its cache and balances the branch means to within 20 ps of the latest. The top drives home's request and ready inputs from registers whose clock to output is more than 20 ps at the fast corner, so home counts 20 ps there and its hold repair spares the port flops, which sit late in home's tree at the fast corner. The top's four repeaters on each host input take at least 130 ps at the fast corner, and home counts 100 ps of them.

``host_ntf_tready`` selects between holding and loading the 65 notification output flops. With the 5% derate on both clock paths, the uncertainty and the flops' setup, that took 226 ps after routing (fdb_home-r10), more than the 190 ps that 20% gives. Home therefore keeps 25% (238 ps), and the top's repeaters get the other 238 ps of the 476 ps.

Eight ``req_data`` pins of home (bits 14 and 15 of each shard's slice, which carry ``key[1:0]``) have no load, so their budget counts from the clock alone.

The flow's own constraints repair hold at three groups of inputs against data earlier than sign-off counts, because flat timing or the top saw less hold there than the level alone.

=========  ==============================  ========  ======  ================================================================================
Level      Inputs                          Sign-off  Flow    Reason
=========  ==============================  ========  ======  ================================================================================
fdb_cache  pipe inputs                     -20 ps    -30 ps  The top's routed fdb_top-r10 left them 1.8 ps short of hold
fdb_home   ring inputs                     0         -20 ps  Flat timing read -10.3 ps of hold where home alone kept +8.8 ps (flat_timing-r2)
fdb_home   ``clk`` chain inputs (scan_in)  0         -60 ps  The top's routed fdb_top-r4 delivered them about 52 ps early
=========  ==============================  ========  ======  ================================================================================

Power grid
----------

Partitions route on M1 to M6 and the top on M1 to M7. Each partition has M1 and M2 rails with M5 and M6 straps, which cross its macros' M4 supply pins, and its supply pins are on M6. The top has M1 and M2 rails under M5 straps at a 5.4 um pitch and M7 straps at a 10.912 um pitch, all running north to south, and its supply pins are on M7. The M7 straps cross the whole die and land on the partitions' M6 supply pins. Three M6 straps in the cell band and one in each of the north and south margins join the M5 straps to M7, and the rest of the strip keeps M4 and M6 free for the buses.

Sign-off's drop analysis sees each partition as one instance and feeds its whole current into each of its M6 supply pins at the partition's centre. With the M7 straps 10.8 um apart, home's 8 mA each way on each pin then crossed up to 5.3 um of 0.288 um M6 to the nearest via, 58.5 mV or 8.36% of 0.7 V (fdb_top-r13, run signoff-r1, where the analysis reports the current of 8.0 mA in each of those M6 segments). The top therefore places a pair of M7 straps, VSS west and VDD east, 0.096 um apart, over the centre of each partition, so that every pin meets a via array within 0.048 um of that point. They are 0.608 um wide, the widest odd multiple of the minimum width under the deck's 0.64 um limit. The regular M7 straps run at 10.912 um, one 24th of the 261.888 um cache step, so that the five pairs fall in the same gap between regular straps. The cache step is 250 um plus a channel of 11.888 um, the widest that keeps every cache's x on the 0.192 um grid common to M5 and M7. The chip's M8 grid joins every M7 strap, as the integration notes ask, and the block's supply pins are the M7 straps along their whole length.

The specification's 3% static IR-drop limit is shared out because the drops of the levels add.

===============  ======  ==================================================
Level            Share   Drop at 0.63 V
===============  ======  ==================================================
Each partition   2.0%    12.6 mV
Top              1.0%    6.3 mV
===============  ======  ==================================================

The macro power is assumed at 3 mW per 64x256 or 256x128 and 2 mW per 256x64. That is 24 mW per cache (38 mA) and 112 mW in home (178 mA), 208 mW for the block. Logic power is taken from the sustained workload's activity.

Scan
----

Every flip-flop except those of the reset synchronizers is a scan cell. ASAP7's scan flip-flop has only QN, so the chains invert. Chains are separate for each clock domain, stitched by location after global placement and ordered again along the clock tree once it is built, so that neighbours in a chain share a leaf net of the tree. A chain never ends on a synchronizer's first stage. The plan aims at about 1,000 cells a chain.

The chain map as built is below. ``fdb_pkg`` fixes 20, 26 and 10 chains per level (``CACHE_SCAN_CHAINS``, ``HOME_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS``), and each level shifts its ``ring_clk`` flip-flops on its last chain and its ``clk`` flip-flops on the others. The block has 116 chains on ``scan_in[115:0]`` and ``scan_out[115:0]`` at the south edge.

==========  ======  =============  ==============  =====================  ===================  ==============
Level       Chains  Block chains   ring_clk chain  clk chain length       ring_clk length      Run
==========  ======  =============  ==============  =====================  ===================  ==============
u_cache p   20      20p to 20p+19  20p+19          907 or 908             240                  fdb_cache-r10
u_home      26      80 to 105      105             921 or 922             425                  fdb_home-r6
fdb_top     10      106 to 115     115             992 or 993             3                    scan_shift-r1
==========  ======  =============  ==============  =====================  ===================  ==============

The ring chains are therefore 19, 39, 59 and 79 in the caches, 105 in home and 115 in the top. The aim of about 1,000 cells a chain is met in the caches (fdb_cache-r10) and in home (fdb_home-r6). The top's own ``clk`` chains hold 992 flip-flops, and 993 on chains 108, 110, 112 and 114, and its ``ring_clk`` chain holds its three ``ring_clk`` flip-flops, 8,935 in all. The longest chain of the block is therefore 993.

``make scan-shift`` traces every chain of each level's final netlist from its ``scan_out`` bit and shifts all ones, all zeros and a walking one through it in the simulator. Every chain of the three levels passed, with the traced lengths above and no extra inverter or lock-up latch, so a chain inverts exactly when its length is odd (run scan_shift-r1). A cut link and two swapped links fail it. The run read netlists older than fdb_cache-r14, fdb_home-r14 and fdb_top-r12 and has not been repeated on them. It checks connectivity and logic only, not shift timing.

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that shift paths through the clock gates get hold repair. The sign-off modes then set them by case analysis.

Project checks
--------------

Sign-off checks each level on its own. The checks below cover what it does not measure, and ``make signoff`` runs them after sign-off of every level. Every level's GDS is streamed from its finished DEF by ``make cache-gds``, ``make home-gds`` and ``make top-gds``, which ``make signoff`` builds first.

====================================  ===========================  =================================================================================================  ==========
Check                                 Command                      Latest result                                                                                      Run
====================================  ===========================  =================================================================================================  ==========
Shift through every scan chain        ``make scan-shift``          Every chain of the three levels passes                                                             signoff-r8
Flat timing, both corners and modes   ``make flat-timing``         Setup +12.3 ps (slow, func), hold +7.2 ps (fast, func); shift passes; rev B +9.9 ps and +7.2 ps    skew-r1
Clock insertion and skew              ``make clock-tree``          Insertion 439.2 to 520.4 ps, skew 81.2 ps across the block, 48.8 ps in home, 40.2 ps in a cache    skew-r1
Outline and layout targets            ``make check-targets``       36 of 36 pass: die 3.04 to 1, utilization 62.1% and 62.7%, channels 11.888 um, SLVT, pin sides     signoff-r8
Placement legality without regions    ``make check-legal``         Every level legal; sign-off's own placement check now runs at the top too                          signoff-r3
Static IR drop along each level path  ``make ir-sum``              Passes: 2.20% on VDD and 2.09% on VSS along the top and a cache                                    signoff-r8
Four-state simulation after reset     ``make sim-fourstate``       Every control output known after reset                                                             signoff-r8
Floorplan and scan targets (CI)       ``make check-floorplan``     66 of 66 items pass                                                                                signoff-r8
Rev B's port budgets                  ``make check-revb-budgets``  0 of 4 interfaces short of their budget                                                            skew-r1
Rev B's clock tree and disturbance    ``make clock-compare``       Every clock cell unchanged, disturbance 2.87% (top) and 1.60% (cache)                              skew-r1
====================================  ===========================  =================================================================================================  ==========

The whole sign-off runs of signoff-r3 give static drops of 1.28% in the cache and 0.70% in home, within their 2.0% shares, with each SRAM counted at its typical Liberty power plus the locked allowance (0.2 mW for a 64x256 or 256x128). The top's own grid dropped 8.36% over home on r13 (signoff-r1), against its 1.0% share, in home's M6 pins next to its centre, as the Power grid section explains. On r18, with its straps over the partitions' centres and its M7 straps as supply pins, the top's IR check, run alone on the whole run's database, gives 0.92% on VDD and 0.90% on VSS, and ``make ir-sum`` reads 2.20% and 2.09% along the top and a cache, within 3%. The figures are estimates, since the SRAM views are typical only.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit a2942c8. One ``make signoff`` of a clean checkout of that commit (run signoff-r8) rebuilt every level and revision to GDS and gave SIGNOFF PASS at fdb_cache, fdb_home and fdb_top, and at rev B's fdb_cache_revb and fdb_top_revb. Every project check that ``make signoff`` runs passed in the same run except the clock-tree check and the clock-tree comparison, which fail on home's skew of 60.4 ps against 60 ps. ``make check-legal`` is not part of ``make signoff`` and last ran in signoff-r3. On the present layout home's skew is 48.8 ps and both checks pass (runs/skew-r1.rst). ``make handoff`` on the same build wrote the views of both revisions with their checksums. ``signoff run --release`` was not run, since its bars admit no open item.

RTL freeze
----------

The RTL is frozen at commit 23f557f. From then on a change to the RTL needs a reason from a run record, a review or a failing test, and its commit message must cite that reason. CI's function checks include coverage from the freeze on.

Protocol models
---------------

.. include:: protocol_models.rst
   :start-line: 3
