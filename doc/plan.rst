Havre-FDB implementation plan
=============================

Partition boundaries
--------------------

The message formats are the packed structures of ``fdb_pkg``. Every partition port below is driven by or captured in a flip-flop of the partition that owns it.

fdb_cache (four copies, no instance identity)

=====================  ===============  =========  ====================================================
Port                   Width            Direction  Meaning
=====================  ===============  =========  ====================================================
clk, rst_n             1                in
ring_clk, ring_rst_n   1                in
scan_en, test_mode     1                in
scan_in, scan_out      CACHE_SCAN_CHAINS in, out
pipe_req_*             as the top       in/out     The pipe request port, named as at the top without ``pipe{p}``
pipe_rsp_*             as the top       in/out     The pipe result port
req_valid, req_ready   1                out, in    Request to the home partition
req_data               REQ_BITS         out        ``req_msg_t``
fill_valid             1                in         One fill per cycle, always taken
fill_data              FILL_BITS        in         ``fill_msg_t``
inv_valid, inv_ready   1                in, out    Invalidation from the home partition
inv_data               INV_BITS         in         ``inv_msg_t``
ring_in_*, ring_out_*  8 and 1          in/out     Ring node, as at the top
=====================  ===============  =========  ====================================================

fdb_home

========================  =====================  =========  ====================================================
Port                      Width                  Direction  Meaning
========================  =====================  =========  ====================================================
clk, rst_n, ring_clk,     1                      in
ring_rst_n, scan_en,
test_mode
scan_in, scan_out         HOME_SCAN_CHAINS       in, out
req_valid, req_ready      SHARDS                 in, out    One request port per shard
req_data                  SHARDS*HOME_REQ_BITS   in         ``home_req_t``, shard s in slice s; ``cache`` is the source cache
fill_valid, fill_ready    SHARDS                 out, in    One fill port per shard
fill_data                 SHARDS*HOME_FILL_BITS  out        ``home_fill_t``; ``cache`` is the destination
inv_valid, inv_ready      SHARDS                 out, in    One invalidation port per shard
inv_data                  SHARDS*HOME_INV_BITS   out        ``home_inv_t``; ``sharers`` are the destinations (never zero)
host_cmd_*, host_ntf_*    as the top             in/out     Host streams
ring_in_*, ring_out_*     8 and 1                in/out     Ring node
========================  =====================  =========  ====================================================

An invalidation of kind ``INV_AGE_TICK`` goes to every cache and marks an age period boundary, at which each cache clears its seen bits. Kind ``INV_SET`` carries the cache set in ``key[5:0]``.

The request kinds are ``REQ_LOOKUP`` (destination miss), ``REQ_SOURCE`` (source miss; the home partition learns or moves with ``port``), ``REQ_MOVE`` (source hit at another port of a dynamic entry) and ``REQ_REFRESH`` (first source hit in an age period). Only lookups and source lookups are answered by a fill, which carries the requester's miss-CAM ``tag``. ``moved`` in a fill is 1 when a source lookup found the key at another port.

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
   config                      CONFIG_REGS*8     out        clk-domain copies, register 0x02 in bits [7:0]
   config_loaded               1                 out        1 from the end of the first commit after ``rst_n``
   config_commit               1                 out        One clk cycle when the copies load
   counters                    COUNTERS*16       in         The partition's saturating clk-domain counters, counter n in bits [16n+15:16n]
   ==========================  ================  =========  =============================================================

   The node holds ``ring_in_ready`` low while ``ring_rst_n`` is asserted, through an AND with the reset so that it falls without a clock edge. After ``rst_n`` it requests the automatic commit itself. Register 0x03 (INJECT) is one of the config registers, and a partition uses it once for each ``config_commit`` that finds it non-zero.
