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

  // Moves and refreshes
  input  logic     side_valid,
  input  req_msg_t side_msg,
  output logic     side_ready,

  // Request port
  output logic     req_valid,
  input  logic     req_ready,
  output req_msg_t req_data
);

  localparam int DEPTH = 4;

  // Queue moves and refreshes
  req_msg_t side_queue [DEPTH];
  logic [1:0] side_head;
  logic [1:0] side_tail;
  logic [2:0] side_count;
  logic side_push;
  logic side_pop;

  assign side_ready = side_count != 3'(DEPTH);
  assign side_push = side_valid && side_ready;

  always_ff @(posedge clk) begin
    if (side_push) begin
      side_queue[side_tail] <= side_msg;
    end
  end

  // Alternate between misses and side requests; a spare register takes the
  // chosen request while the port is stalled, so req_ready drives no choice
  logic issue;
  logic prefer_side;
  logic take_side;
  logic spare_valid;
  req_msg_t spare;
  req_msg_t chosen;

  assign issue = !spare_valid && (side_count != 3'd0 || send_valid);
  assign take_side = side_count != 3'd0 && (prefer_side || !send_valid);
  assign side_pop = issue && take_side;
  assign send_take = issue && !take_side;
  assign chosen = take_side ? side_queue[side_head] : send_msg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_head <= 2'd0;
      side_tail <= 2'd0;
      side_count <= 3'd0;
      prefer_side <= 1'b0;
      req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (side_push) begin
        side_tail <= side_tail + 2'd1;
      end
      if (side_pop) begin
        side_head <= side_head + 2'd1;
      end
      side_count <= side_count + 3'(side_push) - 3'(side_pop);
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

endmodule
