// Cache invalidation engine

module fdb_cache_inval
  import fdb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Invalidation port
  input  logic                      inv_valid,
  input  inv_msg_t                  inv_data,
  output logic                      inv_ready_pin,
  output logic                      accept_block,
  output logic                      accepted,

  // Miss CAM match
  output logic                      match_valid,
  output logic                      match_by_set,
  output logic [KEY_BITS-1:0]       match_key,
  output logic [CACHE_SET_BITS-1:0] match_set,
  output logic                      install_wait,

  // Read of the set through lane 0
  output logic                      steal,
  input  logic [7:0]                compare_match,
  input  logic [7:0]                compare_bad,

  // Valid bits and held hits
  output logic                      clear,
  output logic [7:0]                clear_ways,
  output logic                      hold,
  output logic                      convert,
  output logic [7:0]                convert_ways,
  output logic                      age_tick
);

  logic [1:0] kind;
  logic [KEY_BITS-1:0] key;
  logic [CACHE_SET_BITS-1:0] set;
  logic [2:0] step;
  logic busy;
  logic tick;
  logic [CACHE_SET_BITS-1:0] key_set;

  // Capture the port. Ready is raised for one cycle once a message has been
  // seen waiting, and the sender holds a message until it is taken, so the
  // edge that takes it is known a cycle ahead. The engine starts on that
  // edge, and the result port skips it.
  logic inv_ready_q;
  logic ready_next;
  logic valid_seen;
  logic ready_seen;
  logic [1:0] kind_seen;
  logic gated_clk;
  inv_msg_t message;

  always_ff @(posedge clk) begin
    valid_seen <= inv_valid;
    kind_seen <= inv_data.kind;
  end

  fdb_clock_gate u_gate (
    .clk       (clk),
    .enable    (inv_ready_q),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    message <= inv_data;
  end

  assign kind = message.kind;
  assign key = message.key;
  assign accepted = inv_ready_q && valid_seen;
  assign accept_block = accepted && kind_seen != INV_AGE_TICK;
  assign key_set = CACHE_SET_BITS'(key_index(key));

  // A message seen just after a taking edge may be the one taken, so ready
  // waits a cycle after each pulse
  assign ready_next = valid_seen && !inv_ready_q && !ready_seen && (!busy || step == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ready_q <= 1'b0;
      inv_ready_pin <= 1'b0;
      ready_seen <= 1'b0;
      busy <= 1'b0;
      tick <= 1'b0;
      step <= 3'd0;
    end else begin
      ready_seen <= inv_ready_q;
      inv_ready_q <= ready_next;
      inv_ready_pin <= ready_next;
      tick <= accepted && kind_seen == INV_AGE_TICK;
      if (accept_block) begin
        busy <= kind_seen == INV_KEY || kind_seen == INV_SET;
        step <= 3'd0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd4) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Hash the key in step 0, once the message is held
  always_ff @(posedge clk) begin
    if (busy && step == 3'd0) begin
      set <= kind == INV_SET ? key[CACHE_SET_BITS-1:0] : key_set;
    end
  end

  // Read the set through lane 0, then clear the ways that hold the key
  assign steal = busy && step == 3'd1 && kind == INV_KEY;
  assign clear = busy && step == 3'd3;
  assign clear_ways = kind == INV_SET ? 8'hff : compare_match | compare_bad;
  assign match_key = key;
  assign match_set = set;

  always_ff @(posedge clk) begin
    if (clear) begin
      convert_ways <= clear_ways;
    end
  end

  // Convert held hits on the cleared ways, and poison the matching miss-CAM
  // entries while the key passes lane 0's stage 5
  assign convert = busy && step == 3'd4;
  assign match_valid = convert;
  assign match_by_set = kind == INV_SET;
  assign hold = busy || inv_ready_q;
  assign age_tick = tick;

  // An install must not make a way valid until its entry's poison can be
  // seen, two cycles after the match
  logic [1:0] after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= 2'b00;
    end else begin
      after <= {after[0], convert};
    end
  end

  assign install_wait = busy || accept_block || |after;

endmodule
