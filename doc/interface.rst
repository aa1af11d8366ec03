Havre-FDB interface
===================

Havre-FDB answers MAC lookups for four switch pipes. Each pipe offers up to two packets per cycle, and for each packet you get the destination's port, whether the destination was found, whether the source station is known, and whether the station has moved to another port. The table is learned from source addresses, aged, and managed by a host over two AXI4-Stream interfaces. An 8-bit register ring on its own clock configures the block.

This page gives everything that is seen at the ports and registers, so that you can drive and check the block without reading its RTL.

Clocks and resets
-----------------

============  ========================  ====================================================
Port          Value                     Use
============  ========================  ====================================================
clk           952 ps (1.05 GHz)         Pipe, host and all lookup logic
ring_clk      4.0 ns (250 MHz)          Configuration ring, asynchronous to clk
rst_n         active low                Resets the clk domain, asserted asynchronously
ring_rst_n    active low                Resets the ring_clk domain, asserted asynchronously
scan_en       0 in operation            Scan shift enable
test_mode     0 in operation            Test mode (clock gates open, resets held off)
============  ========================  ====================================================

Every input is sampled and every output is driven by a flip-flop on the rising edge of its clock. No path runs from an input to an output inside the block.

Keys and hash
-------------

A key is 60 bits, ``{vlan[11:0], mac[47:0]}``. Every unit uses one hash of the key.

* ``fold = key[21:11] ^ key[32:22] ^ key[43:33] ^ key[54:44] ^ {6'b0, key[59:55]}``
* ``index = key[10:0] ^ fold``
* The home shard is ``index[1:0]``, the home bucket is ``index[10:2]`` and the cache set is ``index[5:0]``.

Pipe lookup interface
---------------------

Each pipe ``p`` (0 to 3) has a request port and a result port. Bit or field ``l`` of a two-lane bus belongs to lane ``l``. Lane 0 is the older packet.

=========================  =====  =========  ====================================================
Port                       Width  Direction  Meaning
=========================  =====  =========  ====================================================
pipe{p}_req_valid          2      in         Lane l carries a packet
pipe{p}_req_ready          1      out        The beat is accepted when any valid bit and ready are high
pipe{p}_req_vlan           24     in         Lane l's VLAN in bits [12l+11:12l]
pipe{p}_req_da             96     in         Lane l's destination MAC in bits [48l+47:48l]
pipe{p}_req_sa             96     in         Lane l's source MAC in bits [48l+47:48l]
pipe{p}_req_port           16     in         Lane l's ingress port in bits [8l+7:8l]
pipe{p}_rsp_valid          2      out        Lane l of the result carries a packet's result
pipe{p}_rsp_ready          1      in         The result is taken when any valid bit and ready are high
pipe{p}_rsp_port           16     out        Lane l's destination port or LAG, 0 when not found
pipe{p}_rsp_hit            2      out        The destination key {vlan, da} was found
pipe{p}_rsp_src_known      2      out        The source key {vlan, sa} was found
pipe{p}_rsp_moved          2      out        The source was found at a port other than the ingress port
=========================  =====  =========  ====================================================

A request beat with ``req_valid`` of ``2'b00`` is never accepted. A beat with only lane 1 valid is accepted and answered with only lane 1 valid. Each result beat answers exactly one request beat, in the order of the requests, with the same lane valid bits. A result beat stays unchanged until it is taken.

Without contention (result ready held high, no older result waiting, both keys present in the cache), a result is taken 7 cycles after its request: if the request is accepted at rising edge ``t``, ``rsp_valid`` rises after edge ``t+6`` and the result is taken at edge ``t+7``. A miss adds the round trip to the home partition, about 26 cycles. With every lookup hitting, each pipe sustains one beat (two packets) per cycle. Moves and refreshes share the cache's request queue with misses, and the queue sends one request a cycle, alternating with misses when both wait. Once more than four requests wait, a pipe whose beats bring moves or refreshes faster than that (two in a beat, for example) runs at the rate at which they leave. Refreshes do so after each age-period boundary, while most source hits are the first on their entries in the period, until the pipe has hit each of its active stations once. In the testbench's ``age_rate`` run (run refresh-r1), with 384 stations cached in every cache and every pipe offering a beat a cycle of hits, a pipe took 46 to 72 beats in the 128 cycles after a boundary and lost 104 to 137 beats in each age period of 4,096 cycles.

A lane's result means the following.

* ``hit`` is 1 when the destination key is in the table, and ``port`` is then its port. ``port`` is 0 when ``hit`` is 0.
* ``src_known`` is 1 when the source key is in the table.
* ``moved`` is 1 when the source key is in the table with a port other than the lane's ingress port, or when the lookup of this packet made the block rewrite the station's port. Once a lane has reported a move to the home partition, ``moved`` stays 1 for that lane even when the lane is looked up again after an invalidation. A lane that is looked up again after an invalidation never moves a station itself, so a held result cannot move a station back to an older port. If that lookup finds the station deleted, the lane reports ``moved`` 1 with ``src_known`` 0.

The result reflects the table at some moment between acceptance of the request and delivery of the result, with one exception for not-found results given under Ordering. Each of a lane's two keys reflects the table at its own moment. An invalidation sets a later bound.

Learning, moves and static entries
----------------------------------

* A source key that is not in the table is learned with the lane's ingress port as a dynamic entry, and a learn notification is sent. The packet's own result still gives ``src_known`` 0.
* A dynamic source key found at another port is rewritten to the ingress port, caches that hold it are invalidated and a move notification is sent. The packet's result gives ``src_known`` 1 and ``moved`` 1.
* Static entries are written only by host commands. They never age and are never rewritten by a move, although ``moved`` is still reported for a packet from another port.
* When a bucket's eight ways are all valid, a learn is dropped, counted and a table-full notification is sent. A table-full event is counted even when the notification queue is full, and its notification is then dropped.
* When the notification queue is full, a learn or a move is dropped and counted. The queue holds six learn, move and table-full notifications in each shard and four more in the block, so a burst of up to ten in one shard waits without a drop. Two further places in each shard are kept for age-outs. While ``host_ntf_tready`` is high, the queue sends one notification every two cycles. A move is also dropped and counted when the shard's invalidation queue has no room for it. The packet's result still reports ``moved`` 1, and the station's next packet will learn or move it again. Lookups never wait for the notification stream.

Aging
-----

The home partition sweeps every bucket once per age period of ``2^AGE_PERIOD_LOG2`` cycles. At each visit every dynamic entry's age is incremented, saturating at 7, and an entry whose age reaches ``AGE_LIMIT`` is removed, its caches are invalidated and an age-out notification is sent. A lookup of the source key that reaches the home partition clears the entry's age. A cache sends a refresh for the first source hit on an entry in each age period, so a station that sends at least one packet per period never ages out. The cache keeps every such refresh and holds its pipe back instead while refreshes back up, at the cost given under Pipe lookup interface. An entry is removed between ``AGE_LIMIT - 1`` and ``AGE_LIMIT`` periods after its last refresh, counting only the cycles in which the age timer runs.

No age step is skipped. While age-outs wait for the notification stream, and during a flush, a shard stops visiting buckets. When a shard is 12 steps behind, the age timer of the whole block stops until every shard is fewer than 12 behind, so entries are then removed later by the time that the timer stood still. With ``host_ntf_tready`` held low, learns and moves are dropped and counted once the queue is full, and aging waits.

Host command stream
-------------------

``host_cmd`` is an AXI4-Stream slave with ``tvalid``, ``tready``, ``tdata[63:0]`` and ``tlast``. A command is exactly two beats, and ``tlast`` is 1 on the second beat only.

========  ==========  =============================================
Beat      Bits        Field
========  ==========  =============================================
0         [63:60]     Opcode
0         [59:0]      Key
1         [7:0]       Port (insert static)
1         [15:8]      Command tag, returned in the reply
1         [63:16]     Reserved, write 0
========  ==========  =============================================

========  ==================  ===========================================================================
Opcode    Command             Effect
========  ==================  ===========================================================================
1         Insert static       Writes the key as a static entry with the port, replacing a dynamic one. Caches that hold the key are invalidated
2         Delete              Removes the key, static or dynamic, and invalidates its caches
3         Read                Returns the entry in the reply
4         Flush dynamic       Removes every dynamic entry of every shard and invalidates every cache. The key is ignored
========  ==================  ===========================================================================

Every command gets exactly one reply on the notification stream. A flush holds back the commands after it until its reply. A message whose ``tlast`` is not on its second beat is discarded up to and including the next beat with ``tlast``, and replied to with status 3. Other opcodes are replied to with status 3. A reply to a malformed message of one beat carries tag 0.

Host notification stream
------------------------

``host_ntf`` is an AXI4-Stream master with the same signals. Every notification is two beats.

========  ==========  =============================================
Beat      Bits        Field
========  ==========  =============================================
0         [63:60]     Type
0         [59:0]      Key (for an ECC error: ``{bucket[8:0], shard[1:0]}`` in bits [10:0])
1         [7:0]       Port (learn: the learned port; move: the new port; age-out: the removed entry's port; table full: the packet's ingress port)
1         [15:8]      Old port (move), command tag (reply)
1         [19:16]     Status (reply)
1         [20]        Static (reply to a read)
1         [63:21]     Reserved, 0
========  ==========  =============================================

======  ============  =================================================================
Type    Name          Sent when
======  ============  =================================================================
1       Learn         A source key was inserted
2       Move          A dynamic station's port was rewritten
3       Age out       A dynamic entry was removed by aging
4       Table full    A learn found its bucket full
5       ECC error     An uncorrectable error cleared two entries of a home word
6       Reply         A host command completed
======  ============  =================================================================

A reply and a notification of the same key can leave in either order.

Reply status: 0 done, 1 key not found (delete, read), 2 bucket full (insert static), 3 malformed command.

Configuration ring
------------------

The ring carries 8-bit beats on ``ring_in_valid``, ``ring_in_ready`` and ``ring_in_data``, and returns them on ``ring_out_valid``, ``ring_out_ready`` and ``ring_out_data``, all on ``ring_clk``. A frame is four beats: hop count, opcode, address, data. The nodes lie in this order: home (hop 0), cache 0 (hop 1), cache 1, cache 2 and cache 3 (hop 4). Each node passes a request frame on with its hop count decremented, and takes a frame whose hop count is 0. A frame that no node takes leaves ``ring_out`` with its hop count decremented by 5. Reply frames (opcode bit 7 set) pass every node unchanged. A reply frame carries hop count 0, the request's address, and the register value (read) or the request's data byte (commit).

=======  ============  ===================================================================
Opcode   Name          Action of the addressed node
=======  ============  ===================================================================
0x01     Write         Writes data to the register; the frame is consumed
0x02     Read          Replaced by a read reply (0x82) with the register's value
0x03     Commit        Starts a commit; replaced by 0x83 once the clk-domain copies are loaded
=======  ============  ===================================================================

A node consumes a frame with any other opcode and does nothing. Read replies leave in request order. A commit reply can leave after frames sent behind its request. It carries the request's data byte, so that you can match it.

Framing starts at beat 0 after ``ring_rst_n``. ``ring_in_ready`` stays low while ``ring_rst_n`` is asserted and rises six ``ring_clk`` cycles after it is released: two in the top's reset synchronizer and four more, so that every node is out of reset first.

Registers of every node
~~~~~~~~~~~~~~~~~~~~~~~

=========  ==============  ======  =========  ===================================================
Address    Name            Access  Reset      Meaning
=========  ==============  ======  =========  ===================================================
0x00       NODE_TYPE       RO      1 or 2     1 for home, 2 for a cache
0x01       SCRATCH         RW      0x00       No effect
0x02       CONTROL         RW, C   see below  Enables, by node
0x03       INJECT          RW, C   0x00       Error injection for test
0x0F       COMMITS         RO      0x00       Commits completed since ring reset, modulo 256, the automatic commit after ``rst_n`` included
0x10+2n    COUNTn_LO       RO      0x00       Status counter n, bits [7:0]; reading it captures bits [15:8]
0x11+2n    COUNTn_HI       RO      0x00       Bits [15:8] captured at the last read of COUNTn_LO
=========  ==============  ======  =========  ===================================================

A register reads back the byte written, and a clamp applies where the value is used. Other addresses read as 0 and ignore writes. Registers marked C take effect in the clk domain only at a commit. Status counters are 16 bits, saturating, cleared by ``rst_n``, and copied into the ring domain by a handshake that repeats continuously, so a value read is at most a few hundred nanoseconds old.

Home registers
~~~~~~~~~~~~~~

=========  ================  ======  =======  ================================================================
Address    Name              Access  Reset    Meaning
=========  ================  ======  =======  ================================================================
0x02       CONTROL           RW, C   0x07     Bit 0 learning, bit 1 aging, bit 2 moves enabled
0x03       INJECT            RW, C   0x00     1: flip one data bit of the next entry write; 2: flip two bits
0x04       AGE_PERIOD_LOG2   RW, C   20       Age period is 2^N clk cycles, N from 10 to 30 (clamped)
0x05       AGE_LIMIT         RW, C   3        Age in periods at which a dynamic entry is removed, 3 to 7 (clamped)
=========  ================  ======  =======  ================================================================

Home counters: 0 learns, 1 learns dropped on a full notification queue, 2 table-full events, 3 moves, 4 moves dropped, 5 corrected ECC errors, 6 uncorrectable ECC errors, 7 age-outs.

Cache registers
~~~~~~~~~~~~~~~

=========  ================  ======  =======  ================================================================
Address    Name              Access  Reset    Meaning
=========  ================  ======  =======  ================================================================
0x02       CONTROL           RW, C   0x03     Bit 0 installs enabled, bit 1 refreshes enabled
0x03       INJECT            RW, C   0x00     1: store the next installed entry with bad parity in every copy
=========  ================  ======  =======  ================================================================

Cache counters: 0 lookup misses (each of a beat's four key lookups that the cache table does not answer, one answered by the miss CAM included), 1 parity errors, 2 invalidations accepted, 3 installs.

An injection takes effect once per commit that sets it. It stays armed until the next entry write, even if a later commit clears INJECT.

Resets
------

``rst_n`` alone
   Clears every lookup, network, learn and host-stream state, the home table (256 cycles), and the clk-domain copies of the registers. The copies are then loaded from the ring registers by an automatic commit. Each ready output falls with ``rst_n``, without waiting for a clock edge, and rises only when the partition behind it has finished: the pipe request ports after the automatic commit, the host command port after the table is cleared. Ring registers and ring traffic are not affected.

``ring_rst_n`` alone
   Returns the ring registers to their reset values and drops ring frames in flight. The clk-domain copies keep their last committed values, so lookups, learning and aging continue unchanged. ``ring_in_ready`` is low during the reset and rises six ``ring_clk`` cycles after its release.

Both together
   As for each alone. The automatic commit then loads the reset values.

A transfer is never accepted by logic in reset. A request presented in the first cycle in which ready is high is accepted normally.

Ordering
--------

This section gives the outcome wherever two requests meet on one key or resource.

Same key in two lanes or two pipes
   Each lane gets its own result. Two lanes of one beat that look up the same unknown key are answered from one request to the home partition.

Source lookups of one unknown key
   Two source lookups of the same key with the same ingress port, close together in one cache, may be merged and give one learn. With different ingress ports, each goes to the home partition, the first learns and the second is a move. Between the two lanes of one beat the order is free as well, so the station can end at either lane's port. Between pipes, the order of learns is free, and exactly one learn and possibly moves result.

Lookup against fill
   A lookup of a key whose fill arrives in the same cycle is answered by that fill. A not-found fill answers only lookups already waiting for it, and a later lookup of the key asks the home partition again. A learn invalidates no cache, so a lookup that joins a pending request for a key that is then learned elsewhere can still report not found. This is the one exception to the rule that a result reflects the table at some moment between acceptance and delivery.

Lookup against invalidation
   Once a cache has accepted an invalidation of key K, no result leaves it carrying the old entry of K. A result already offered on the result port when the invalidation is accepted is ordered before it and may carry the old entry. The home partition sends a move or age-out notification in the cycle it sends the invalidations, which then cross the invalidate network, so the caches accept them up to about 32 cycles after the notification. A result first offered less than 48 cycles after the notification may still carry the old entry, and a later one never does.

Install against invalidation
   A fill that the home partition sent before an invalidation of its key never installs after the cache accepted that invalidation.

Two invalidations
   Invalidations are applied in the order a cache accepts them; the outcome is the same in any order.

Learn against learn
   Learns of different keys into one bucket are applied in the order the shard admits them; when the bucket fills, the later one gets the table-full notification.

Move against age
   Whichever the shard admits first takes effect. A move refreshes the entry, so an age step after it does not remove it. An age-out before it removes the entry, and the move's packet is then learned again by the next source lookup.

Move against move
   Applied in the order the shard admits them.

Host command against learn
   Applied in the order the shard admits them. An insert static after a learn of the same key replaces it; a learn after an insert static finds the key and does nothing.

Uncorrectable error
   Both entries of the word are removed, every cache that shared either of them (every cache, when the sharer word is also bad) has its set ``{bucket[3:0], shard}`` invalidated, the error is counted, and an ECC error notification is sent.
