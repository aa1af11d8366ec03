// Home partition definitions

package fdb_home_pkg;

  import fdb_pkg::*;

  // Bucket layout
  localparam int WAYS = 8;
  localparam int WORDS = 4;
  localparam int ENTRY_BITS = 60;
  localparam int DATA_BITS = 120;
  localparam int CODE_BITS = 128;
  localparam int SHARE_WORD_BITS = 64;
  localparam int ADDRESS_BITS = 8;

  typedef struct packed {
    logic valid;
    logic is_static;
    logic spare;
    logic [PORT_BITS-1:0] port;
    logic [HOME_TAG_BITS-1:0] tag;
  } entry_t;

  typedef struct packed {
    logic [2:0] age;
    logic [CACHES-1:0] sharers;
  } share_t;

  typedef struct packed {
    entry_t [WAYS-1:0] entries;
    share_t [WAYS-1:0] shares;
  } bucket_t;

  // Shard operations, the first four equal to the request kinds
  typedef logic [3:0] op_kind_t;

  localparam op_kind_t OP_LOOKUP = 4'd0;
  localparam op_kind_t OP_SOURCE = 4'd1;
  localparam op_kind_t OP_MOVE = 4'd2;
  localparam op_kind_t OP_REFRESH = 4'd3;
  localparam op_kind_t OP_INSERT = 4'd4;
  localparam op_kind_t OP_DELETE = 4'd5;
  localparam op_kind_t OP_READ = 4'd6;
  localparam op_kind_t OP_AGE = 4'd7;
  localparam op_kind_t OP_EXPIRE = 4'd8;
  localparam op_kind_t OP_FLUSH = 4'd9;
  localparam op_kind_t OP_SET_INV = 4'd10;
  localparam op_kind_t OP_AGE_TICK = 4'd11;

  // An operation keeps only the key's tag, because the bucket and the shard
  // give the rest
  typedef struct packed {
    op_kind_t kind;
    logic [1:0] cache;
    logic [HOME_TAG_BITS-1:0] key_tag;
    logic [PORT_BITS-1:0] port;
    logic [MCAM_TAG_BITS-1:0] tag;
    logic [BUCKET_BITS-1:0] bucket;
  } op_t;

  // Shard notification, before the central queue adds nothing but framing
  typedef struct packed {
    logic [3:0] kind;
    logic [KEY_BITS-1:0] key;
    logic [PORT_BITS-1:0] port;
    logic [PORT_BITS-1:0] old_port;
  } notice_t;

  // Notification message: the first beat and the used low bits of the second
  localparam int MESSAGE_BITS = 64 + 21;

  // Per-shard counter events, one field per home counter
  typedef struct packed {
    logic age_out;
    logic [2:0] uncorrectable;
    logic [2:0] corrected;
    logic move_dropped;
    logic move;
    logic table_full;
    logic learn_dropped;
    logic learn;
  } events_t;

  // Operation classes
  function automatic logic op_reads_table(input op_kind_t kind);
    return kind <= OP_FLUSH;
  endfunction

  function automatic logic op_invalidates(input op_kind_t kind);
    return kind == OP_MOVE || kind == OP_INSERT || kind == OP_DELETE || kind == OP_AGE || kind == OP_EXPIRE
        || kind == OP_FLUSH || kind == OP_SET_INV || kind == OP_AGE_TICK;
  endfunction

  // Lookups and refreshes write table words only to repair them, in spare room
  function automatic logic op_reserves_data(input op_kind_t kind);
    return op_reads_table(kind) && kind != OP_LOOKUP && kind != OP_REFRESH;
  endfunction

  function automatic logic op_fills(input op_kind_t kind);
    return kind == OP_LOOKUP || kind == OP_SOURCE;
  endfunction

  // Full key from a stored tag and its bucket
  function automatic logic [KEY_BITS-1:0] entry_key(input logic [HOME_TAG_BITS-1:0] tag,
                                                     input logic [BUCKET_BITS-1:0] bucket,
                                                     input logic [1:0] shard);
    logic [INDEX_BITS-1:0] fold;
    fold = tag[10:0] ^ tag[21:11] ^ tag[32:22] ^ tag[43:33] ^ {6'd0, tag[48:44]};
    return {tag, {bucket, shard} ^ fold};
  endfunction

  // Hsiao (128,120) check matrix: data bit i takes the i-th odd-weight
  // column of weight 3, 5 or 7, and check bit j the unit column j.
  function automatic logic [DATA_BITS-1:0] secded_row(input logic [2:0] row);
    logic [DATA_BITS-1:0] mask;
    logic [7:0] column;
    int bit_index;
    mask = '0;
    bit_index = 0;
    for (int value = 0; value < 256; value++) begin
      if (($countones(value) % 2 == 1) && ($countones(value) > 1) && (bit_index < DATA_BITS)) begin
        column = 8'(value);
        mask[bit_index] = column[row];
        bit_index++;
      end
    end
    return mask;
  endfunction

  function automatic logic [7:0] secded_column(input int data_bit);
    logic [7:0] column;
    int bit_index;
    column = '0;
    bit_index = 0;
    for (int value = 0; value < 256; value++) begin
      if (($countones(value) % 2 == 1) && ($countones(value) > 1)) begin
        if (bit_index == data_bit) begin
          column = value[7:0];
        end
        bit_index++;
      end
    end
    return column;
  endfunction

endpackage
