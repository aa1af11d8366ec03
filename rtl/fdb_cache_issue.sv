// Cache request issue

module fdb_cache_issue
  import fdb_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     test_mode,

  // Miss requests
  input  logic     send_valid,
  input  req_msg_t send_msg,
  output logic     send_take,

  // Moves and refreshes, one per packet
  input  logic [1:0] side_valid,
  input  req_msg_t   side_msg [2],
  output logic [5:0] side_count,

  // Request port
  output logic     req_valid,
  input  logic     req_ready,
  output req_msg_t req_data
);

  // Queue moves and refreshes. The pipe admits a beat only while the queue
  // has room for two requests from it and from every beat ahead of it, so
  // a push never finds the queue full.
  localparam int DEPTH = SIDE_QUEUE_DEPTH;

  // Step a queue pointer
  function automatic logic [4:0] step(input logic [4:0] pointer, input logic [1:0] count);
    logic [5:0] next;
    next = 6'(pointer) + 6'(count);
    return next >= 6'(DEPTH) ? 5'(next - 6'(DEPTH)) : 5'(next);
  endfunction

  logic [4:0] side_head;
  logic [4:0] side_tail;
  logic [4:0] second_tail;
  logic side_pop;

  assign second_tail = step(side_tail, 2'(side_valid[0]));

  // Store the key, port and kind of each request, each row behind its own
  // clock gate; a side request carries no tag
  typedef struct packed {
    logic refresh;
    logic [KEY_BITS-1:0] key;
    logic [PORT_BITS-1:0] port;
  } side_entry_t;

  side_entry_t side_queue [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic first;
    logic load;
    logic gated_clk;
    side_entry_t entry;

    assign first = side_valid[0] && side_tail == 5'(row);
    assign load = first || (side_valid[1] && second_tail == 5'(row));

    fdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (first) begin
        entry <= '{refresh: side_msg[0].kind == REQ_REFRESH, key: side_msg[0].key, port: side_msg[0].port};
      end else begin
        entry <= '{refresh: side_msg[1].kind == REQ_REFRESH, key: side_msg[1].key, port: side_msg[1].port};
      end
    end

    assign side_queue[row] = entry;
  end

  req_msg_t side_head_msg;

  assign side_head_msg.kind = side_queue[side_head].refresh ? REQ_REFRESH : REQ_MOVE;
  assign side_head_msg.key = side_queue[side_head].key;
  assign side_head_msg.port = side_queue[side_head].port;
  assign side_head_msg.tag = '0;

  // Alternate between misses and side requests; a spare register takes the
  // chosen request while the port is stalled, so req_ready drives no choice
  logic issue;
  logic prefer_side;
  logic take_side;
  logic spare_valid;
  req_msg_t spare;
  req_msg_t chosen;

  assign issue = !spare_valid && (side_count != 6'd0 || send_valid);
  assign take_side = side_count != 6'd0 && (prefer_side || !send_valid);
  assign side_pop = issue && take_side;
  assign send_take = issue && !take_side;
  assign chosen = take_side ? side_head_msg : send_msg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_head <= 5'd0;
      side_tail <= 5'd0;
      side_count <= 6'd0;
      prefer_side <= 1'b0;
      req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      side_tail <= step(side_tail, 2'(side_valid[0]) + 2'(side_valid[1]));
      side_head <= step(side_head, 2'(side_pop));
      side_count <= side_count + 6'(side_valid[0]) + 6'(side_valid[1]) - 6'(side_pop);
      if (side_pop) begin
        prefer_side <= 1'b0;
      end else if (send_take) begin
        prefer_side <= 1'b1;
      end
      if (load) begin
        req_valid <= spare_valid || issue;
        spare_valid <= 1'b0;
      end else if (issue) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Load the port register through a clock gate, so that the late
  // req_ready reaches one enable rather than every data bit
  logic load;
  logic gated_clk;

  assign load = !req_valid || req_ready;

  fdb_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    req_data <= spare_valid ? spare : chosen;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      spare <= chosen;
    end
  end

`ifndef SYNTHESIS
  // Stop the simulation on an overflow, since the queue would silently lose a move or refresh.
  // Check only after a reset, because a simulation from a random start holds any count before it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (side_count + 6'(side_valid[0]) + 6'(side_valid[1]) - 6'(side_pop) <= 6'(DEPTH))
        else $error("%m: %0d moves and refreshes pushed into a queue holding %0d of %0d",
                    side_valid[0] + side_valid[1], side_count, DEPTH);
    end
  end
`endif

endmodule
