// Havre-FDB shared definitions

package fdb_pkg;

  // Sizing parameter
  localparam int MCAM_ENTRIES = 8;
  localparam int MCAM_TAG_BITS = 6;

  // Keys, ports and hash
  localparam int KEY_BITS = 60;
  localparam int MAC_BITS = 48;
  localparam int VLAN_BITS = 12;
  localparam int PORT_BITS = 8;
  localparam int INDEX_BITS = 11;
  localparam int CACHE_SET_BITS = 6;
  localparam int CACHE_TAG_BITS = 54;
  localparam int HOME_TAG_BITS = 49;
  localparam int BUCKET_BITS = 9;
  localparam int SHARDS = 4;
  localparam int CACHES = 4;

  // Cache queue of moves and refreshes: two for each of the eight beats
  // between admission and push, and four more so that a few refreshes
  // waiting for the request port cost no beat
  localparam int SIDE_QUEUE_DEPTH = 20;

  // Scan chains per level
  localparam int CACHE_SCAN_CHAINS = 20;
  localparam int HOME_SCAN_CHAINS = 26;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = CACHES * CACHE_SCAN_CHAINS + HOME_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Request network: cache to shard
  localparam logic [1:0] REQ_LOOKUP = 2'd0;
  localparam logic [1:0] REQ_SOURCE = 2'd1;
  localparam logic [1:0] REQ_MOVE = 2'd2;
  localparam logic [1:0] REQ_REFRESH = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [KEY_BITS-1:0] key;
    logic [PORT_BITS-1:0] port;
    logic [MCAM_TAG_BITS-1:0] tag;
  } req_msg_t;

  localparam int REQ_BITS = $bits(req_msg_t);

  typedef struct packed {
    logic [1:0] cache;
    req_msg_t msg;
  } home_req_t;

  localparam int HOME_REQ_BITS = $bits(home_req_t);

  // Fill network: shard to cache
  typedef struct packed {
    logic [MCAM_TAG_BITS-1:0] tag;
    logic found;
    logic [PORT_BITS-1:0] port;
    logic is_static;
    logic moved;
  } fill_msg_t;

  localparam int FILL_BITS = $bits(fill_msg_t);

  typedef struct packed {
    logic [1:0] cache;
    fill_msg_t msg;
  } home_fill_t;

  localparam int HOME_FILL_BITS = $bits(home_fill_t);

  // Invalidate network: shard to caches
  localparam logic [1:0] INV_KEY = 2'd0;
  localparam logic [1:0] INV_SET = 2'd1;
  localparam logic [1:0] INV_AGE_TICK = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [KEY_BITS-1:0] key;
  } inv_msg_t;

  localparam int INV_BITS = $bits(inv_msg_t);

  typedef struct packed {
    logic [CACHES-1:0] sharers;
    inv_msg_t msg;
  } home_inv_t;

  localparam int HOME_INV_BITS = $bits(home_inv_t);

  // Configuration ring
  localparam logic [7:0] RING_WRITE = 8'h01;
  localparam logic [7:0] RING_READ = 8'h02;
  localparam logic [7:0] RING_COMMIT = 8'h03;
  localparam logic [7:0] RING_READ_REPLY = 8'h82;
  localparam logic [7:0] RING_COMMIT_DONE = 8'h83;

  localparam logic [7:0] NODE_HOME = 8'h01;
  localparam logic [7:0] NODE_CACHE = 8'h02;

  // Host streams
  localparam logic [3:0] CMD_INSERT_STATIC = 4'd1;
  localparam logic [3:0] CMD_DELETE = 4'd2;
  localparam logic [3:0] CMD_READ = 4'd3;
  localparam logic [3:0] CMD_FLUSH_DYNAMIC = 4'd4;

  localparam logic [3:0] NTF_LEARN = 4'd1;
  localparam logic [3:0] NTF_MOVE = 4'd2;
  localparam logic [3:0] NTF_AGE_OUT = 4'd3;
  localparam logic [3:0] NTF_TABLE_FULL = 4'd4;
  localparam logic [3:0] NTF_ECC_ERROR = 4'd5;
  localparam logic [3:0] NTF_CMD_REPLY = 4'd6;

  // Hash of a 60-bit key
  function automatic logic [INDEX_BITS-1:0] key_index(input logic [KEY_BITS-1:0] key);
    logic [INDEX_BITS-1:0] fold;
    fold = key[21:11] ^ key[32:22] ^ key[43:33] ^ key[54:44] ^ {6'd0, key[59:55]};
    return key[10:0] ^ fold;
  endfunction

endpackage
