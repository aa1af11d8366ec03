Protocol models
===============

The cache-home protocol and the two pipelines that read its state and write it later are checked with two Murphi models before their RTL is relied on. ``model/messages.m`` describes the protocol at the level of messages between caches and one home shard. ``model/pipeline.m`` describes, cycle by cycle, the cache pipeline from stage 2 to the output register and the home shard from H1 to H6 with its write buffers. Both are checked exhaustively at the smallest size at which requests collide.

Running the models
------------------

You need the rumur model checker (Debian package ``rumur``) and a C compiler. The models are not run in CI.

* ``make -C model`` (or ``make model`` from the repository root) generates each verifier, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it. Everything is written to ``build/model/``, one log per run. The target fails when any property fails.
* ``make -C model counterexamples`` runs each model once for every rule as the plan first stated it (a constant named ``PLAN_...`` set to true) and fails unless every one of those runs finds its counterexample. The trace is in ``build/model/NAME-VARIANT.log``.
* ``THREADS`` sets the verifier threads (default 4).

Message model
-------------

Two caches, one home shard and two keys take part. The keys fall in the same cache set, and the set has one way, so installing one key evicts the other silently. Each cache has a result queue of two lookups and a miss CAM of two entries, of which entry 0 is used only by the head of the queue. A pipe offers a destination lookup of either key, or a source lookup of either key from either of two ports, whenever its queue has room. The home entry of a key is absent or holds one of two ports, with a sharer bit for each cache. The host can delete a key or age it out at any time.

Each network is a queue per (shard, cache) pair that delivers in order, and the request, fill and invalidate networks are not ordered with respect to each other. A shard takes one request at a time. A lookup is answered with a fill and makes the cache a sharer. A source lookup learns an absent key, or moves a key found at another port, and a move request moves the key if its port still differs. A rewrite sends an invalidation to every sharer, including the cache that caused it, and then clears the sharer bits. A learn or move can find the notification queue full, and it is then dropped. A fill to an entry that is neither pending nor poisoned is an error.

=========================  ===============================================================
Property                   Check
=========================  ===============================================================
Ownership                  A result never carries a copy older than the last invalidation of its key that the cache accepted.
Data                       The port of every result is the one that home held in the version it was read from. It is older than the home version at the lookup's acceptance only while an invalidation of a later version is on its way to the cache, or when it is a not-found result that a learn has since overtaken.
Copies tracked             A copy in a line or a filled entry that home has since rewritten always has an invalidation on its way (invariant).
Order                      No fill older than an accepted invalidation installs. A lane that sent a move, or whose source lookup made home rewrite the station, reports ``moved`` even after a refetch.
Deadlock                   Every state before the last result has been delivered has an enabled rule.
=========================  ===============================================================

To keep the state space finite, home versions are numbered, each key can be rewritten at most twice, and the pipes offer four lookups in all. Each network queue holds one message.

Pipeline model
--------------

The cache part has one lookup lane, one set of two ways, two keys, a miss CAM of two entries (entry 0 for the head), a result queue of two beats and the output register. Home is reduced to the current port and version of each key. It answers a request at once into a fill queue of two, and it can rewrite a key whenever its single invalidation slot is free. Each cycle chooses the lookup presented, ``rsp_ready``, whether the waiting invalidation and the oldest fill are delivered, and whether home rewrites a key. Three lookups and one rewrite per key are offered.

The cache part follows the plan's stages. Stage 2 reads the valid bits and the SRAM, stage 4 holds the tag compare, stage 5 compares with the miss CAM and with the fill of the same cycle, and stage 6 allocates and writes the queue. An accepted invalidation steals the stage-2 slot, and its ways are known three cycles later. In the cycle of acceptance the miss CAM compares its key, poisons or stops the entries of the key, cancels their install and marks their waiters. Until the ways are known every hit is held from the output register. The way search then clears every way that holds the key and marks held hits on those ways and lookups of the key in stages 2 to 4. An install starts only when no result names the victim way and no lookup is in stages 2 to 4, reads the victim in an idle slot, writes the copies in another idle slot and sets the valid bit last. The only stalls are the pipe's ready (low when the queue cannot take every beat in flight) and the head of the queue waiting for an entry.

The shard part has two banks, one bucket word per bank, two requests queued per bank and a write buffer of two entries per bank. A bank is read in the cycle its operation leaves H2. H3 captures the newest buffered word or memory, and a write leaving H6 is forwarded to younger operations of its bank in H3 to H5. A buffer drains in any cycle in which its bank is not read. H1 alternates banks and admits a writing operation only while the bank's buffer entries plus the writers in H1 to H6 stay below the buffer size. Five requests of either kind to either bank are offered. The check is that every write leaves H6 with the latest word of its bank and finds room in the buffer.

A deadlock shows in both parts as a state, reached before everything has drained, from which no clock changes anything.

================  ==============================================================================
Review finding    Where it is checked
================  ==============================================================================
R1                Cache part: a marked head finds the only general entry held for the lookup behind it, and takes entry 0 (``PLAN_NO_RESERVED_ENTRY`` deadlocks in both models).
R2                Cache part: hits are held while an invalidation is being searched (``PLAN_NO_HOLD`` fails ownership).
R2 (entries)      Cache part: entries of the key are handled at acceptance (``PLAN_ENTRIES_AT_WAY_SEARCH`` fails ownership).
R3                Cache part: the victim skips named ways, and the search clears every way of the key (``PLAN_VICTIM_ANY_WAY`` fails ownership).
R4                Shard part: write reservation in H1 and forwarding (``PLAN_NO_WRITE_RESERVATION`` loses a write).
R6                Cache part: install in idle slots, valid set last, cancelled by an invalidation of its key, and blocked by lookups in stages 2 to 4 (``PLAN_INSTALL_IGNORES_LOOKUPS`` fails ownership).
================  ==============================================================================

Results
-------

The runs below were made on 20 December 2026 with four threads. The cache and shard runs are of ``pipeline.m`` as of commit ``bdaecca``, and the message run is of ``messages.m`` as of commit ``21c6a9e``.

=========  ==========  ==========  ========  ======
Run        States      Rules       Time      Result
=========  ==========  ==========  ========  ======
messages   10,226,512  43,520,191  91 s      pass
cache      368,997     26,568,984  38 s      pass
shard      91,633      549,858     1 s       pass
=========  ==========  ==========  ========  ======

``make -C model counterexamples`` found a counterexample for each of the eleven plan variants named below. Ten of them took 2 minutes 39 seconds together, and the message model without the reserved entry deadlocked within a second.

The four variants behind the findings below were run again with one thread on commit 65f1d81, where the models are unchanged, and each failed as recorded.

========================================  ===============================================================
Variant                                   Property that failed
========================================  ===============================================================
``PLAN_FILLED_KEEPS_ANSWERING`` (M1)      Copies tracked
``PLAN_POISONED_FILL_DISCARDED`` (M2)     Order (``moved`` lost after the lane caused a move)
``PLAN_ENTRIES_AT_WAY_SEARCH`` (M3)       Ownership, in the cache part
``STRICT_NOT_FOUND`` (M4)                 Data (a result older than the lookup with no invalidation on its way)
========================================  ===============================================================

Findings
--------

The models found three faults in the rules as planned and one statement of the interface that the design cannot meet. Each fix below is part of the specification, and the checked models contain it.

M1, a filled entry keeps answering after an invalidation (``PLAN_FILLED_KEEPS_ANSWERING``)
   The plan poisons pending and installing entries of K. A filled entry of K answers later lookups like a hit, so after the invalidation it still returned the deleted or old entry. Trace: cache 1 learns K0 at port 1 by a source lookup, cache 0 looks up K0 and its entry is filled with port 1, the host deletes K0 and cache 0 accepts the invalidation. The filled entry still holds port 1 with no invalidation left on its way. Fix: an invalidation of K also stops every filled entry of K from matching new lookups. The entry is freed when its waiters have been marked.

M2, ``moved`` lost when a source lookup's own invalidation overtakes it (``PLAN_POISONED_FILL_DISCARDED``)
   A source lookup that moves a station makes home invalidate every sharer, which can include the requesting cache. The invalidation and the fill travel on different networks. Trace: cache 1 looks up K1 (found at port 1, cache 1 becomes a sharer), then a source lookup of K1 from port 2 misses in cache 1 and home moves K1 to port 2. The fill (moved) arrives, then the invalidation, which marks the waiting lane for refetch. The refetch finds K1 at port 2, the ingress port, so ``moved`` came out 0. If the invalidation arrives first, the entry is poisoned and the discarded fill carried the only record of the move. Fix: a lane marked while waiting on an entry whose fill had ``moved`` set, or on a poisoned source lookup whose discarded fill has ``moved`` set, keeps ``moved`` through its refetch. A poisoned entry therefore keeps the lanes that waited on it until its fill arrives.

M3, waiters and installs between acceptance and the way search (``PLAN_ENTRIES_AT_WAY_SEARCH``)
   The plan marks waiters and poisons entries when the set read ends, three cycles after acceptance. Two traces fail. A lookup of K1 waits at the queue head, home rewrites K1, and the invalidation and the older fill of K1 arrive in the same cycle, so the lane left with the old port in the cycle the invalidation was accepted. Or an install of K0's older fill writes its copies and sets the valid bit at n+1 after an invalidation of K0 was accepted at n. Fix: the miss CAM compares the invalidation's key in the cycle of acceptance. It poisons pending and installing entries of K, stops filled ones, cancels an install of K and marks their waiters in that cycle. An invalidation takes priority over a fill of the same cycle.

M4, a lookup merged into an answered request reports not found after a learn (``STRICT_NOT_FOUND``)
   Trace: cache 1 looks up K1, home answers not found, cache 0's source lookup learns K1, then cache 1 looks up K1 again before the fill arrives. The second lookup merges into the pending entry and reports K1 not found, although K1 was in the table for the whole of its life. This is accepted behaviour, not a fault, because learns send no invalidation. The Havre-FDB interface specification states it in section Ordering (lookup against fill), and the checked model allows exactly this case.

``moved`` through a refetch (``PLAN_MOVED_FROM_RESULT_ONLY``) confirms the rule that ``moved`` stays 1 once a lane has reported a move: without it, a lane that found K1 at another port (its move dropped on a full notification queue) reported ``moved`` 0 after the host deleted K1 and the lane was refetched.

The other variants confirm the review's fixes. ``PLAN_NO_HOLD``: a hit on K1 stands behind another result, the invalidation of K1 is accepted and the hit reaches the output register with the old port before the way is known. ``PLAN_VICTIM_ANY_WAY``: a queued hit on K1 in way 0, an install of K0 clears way 0 as its victim, and the invalidation of K1 then finds no way to clear, so the hit leaves with the old port. ``PLAN_INSTALL_IGNORES_LOOKUPS``: a lookup of K0 reads way 0 in stage 2, an install of K1 takes way 0 while the lookup is in stage 3, the invalidation of K0 finds K0 nowhere, and the hit leaves with the old port. ``PLAN_NO_RESERVED_ENTRY``: a lookup of K0 is marked by an invalidation while in stage 4, the lookup of K0 behind it takes the one general entry, and the marked head can never get an entry. In the message model the same happens to a miss that found no free entry when it was accepted. ``PLAN_NO_WRITE_RESERVATION``: three writing requests to bank 0 followed by reads of bank 0 in every cycle keep the buffer from draining, and the third write finds both entries full.

Decisions
---------

Writing the models needed the following rules, which the plan left open. They are part of the specification.

* Each network delivers in order between one shard and one cache. The three networks are not ordered with respect to each other.
* A rewrite (move, source lookup that moves, delete, age-out) invalidates every sharer, including the cache that caused it. After a source lookup that moves, the requester is the only sharer. After a move request, no cache is.
* In the message model a source lookup can turn into a move, so home takes it only when the invalidation queue has room, as for a move. Plain lookups never wait for the invalidation queue. The RTL decides this differently, as the next section says.
* A lookup that misses and finds no free miss-CAM entry other than the head's is queued marked, and requests at the head. The pipe is not stalled.
* A destination lookup merges into any pending entry of its key, a source lookup's included.
* A poisoned entry stays allocated until its fill arrives, so a tag is never reused while a fill for it is outstanding.
* The pipe's ready is low when the result queue cannot take every beat in stages 1 to 6.
* In the shard, a bank is read in the cycle its operation leaves H2, and its buffer drains only in a cycle without such a read. H3 captures the newest buffered word, and a write in H6 is forwarded to H3 to H5.

Where the models differ from the RTL
------------------------------------

The models were written from the plan before the RTL, and the RTL differs from them in three places. In each case the specification follows the RTL.

Admission of a source lookup
   The message model lets home take a source lookup only when the invalidation queue has room for the invalidations of a move. The RTL admits a source lookup in H1 like a plain lookup and decides in H5. When the invalidation queue has no room then, the move is dropped and counted, the station keeps its old port, and the fill returns the old port with ``moved`` set. The model reaches the same outcome only through a full notification queue, which drops the move in the same way. The messages of a dropped move are therefore checked, but a drop caused by a full invalidation queue is not.

Answers to queued waiters
   The RTL writes a fill's answer into every queued lane that waits on its entry one cycle after the fill, frees the entry once no lane waits on it, and converts answered lanes by their set when an invalidation of that set is accepted. In the pipeline model a queued lane keeps its entry until it leaves, and the entry is not reused before then. The models do not check this path. The testbench runs ``test=learn``, ``test=misses`` and ``test=random`` cover it.

Held hits
   The pipeline model has one set, so every queued hit is held while an invalidation is being searched. The RTL holds only hits on the invalidation's set. The RTL also captures the invalidation port in flip-flops and loads no beat into the output register on the edge that accepts an invalidation, which the model, with its hold on every hit, does not need.

What the models leave out
-------------------------

In the message model a pipe offers a lookup only while its cache's request queue is empty, so a hit that sends a move always finds room. The model has no refresh, age tick, set invalidation, static entry or host insert. A table-full learn is not modelled. Its channel queues hold one message, so reordering within a network never arises, and it was cut to four lookups and two rewrites per key to stay under five minutes (at three lookups per cache and two-message queues it passed 330 million states without finishing).

The cache part has one lane, so collisions of the four lanes in one cycle, merges across lanes and the four copies of an install are not covered, and the four reserved entries become one. It has no source lookups, moves or not-found fills (the message model covers them), one rewrite per key and three lookups. Home answers requests at once. The install is started whenever it can be, not at a free choice. The shard part has one bucket word per bank and no ECC, sweep, learn or notification path, and it checks lost and stale writes but not throughput.
