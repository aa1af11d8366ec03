// Shard invalidation queue

module fdb_home_inv_queue
  import fdb_pkg::*;
  import fdb_home_pkg::*;
#(
  parameter logic [1:0] SHARD = 2'd0,
  parameter int DEPTH = 8,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic push,
  input  home_inv_t push_data,
  output logic [COUNT_BITS-1:0] free_count,

  input  logic ecc_valid,
  input  logic [3:0] ecc_set,
  input  logic [CACHES-1:0] ecc_sharers,

  output logic inv_valid,
  input  logic inv_ready,
  output home_inv_t inv_data
);

  localparam int SETS = 16;

  home_inv_t head;
  logic empty;
  logic pop;
  logic [COUNT_BITS-1:0] count;
  logic [CACHES-1:0] pending [SETS];
  logic [SETS-1:0] pending_any;
  logic [SETS-1:0] pending_pick;
  logic [3:0] pick_set;
  logic prefer_set;

  fdb_home_fifo #(
    .WIDTH(HOME_INV_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head(head),
    .empty(empty),
    .count(count)
  );

  assign free_count = COUNT_BITS'(DEPTH) - count;

  // Find the lowest set with a pending error invalidation
  always_comb begin
    logic found;
    found = 1'b0;
    pending_pick = '0;
    pick_set = '0;
    for (int s = 0; s < SETS; s++) begin
      pending_any[s] = |pending[s];
      if (pending_any[s] && !found) begin
        pending_pick[s] = 1'b1;
        pick_set = 4'(s);
        found = 1'b1;
      end
    end
  end

  // Stage the lowest pending set, away from the port
  logic stage_valid;
  logic stage_load;
  logic [CACHES-1:0] stage_sharers;
  logic [3:0] stage_set;

  assign stage_load = !stage_valid && (|pending_any);

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_sharers <= pending[pick_set];
      stage_set <= pick_set;
    end
  end

  // Alternate between queued and error invalidations
  logic offer;
  logic port_ready;
  logic choose_set;
  logic set_taken;
  home_inv_t next_data;

  assign offer = !empty || stage_valid;
  assign choose_set = stage_valid && (empty || prefer_set);
  assign set_taken = port_ready && choose_set;
  assign pop = port_ready && !empty && !choose_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_set <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (set_taken) begin
        prefer_set <= 1'b0;
      end else if (pop) begin
        prefer_set <= 1'b1;
      end
      stage_valid <= (stage_valid && !set_taken) || stage_load;
    end
  end

  always_comb begin
    next_data = head;
    if (choose_set) begin
      next_data.sharers = stage_sharers;
      next_data.msg.kind = INV_SET;
      next_data.msg.key = {{(KEY_BITS - CACHE_SET_BITS){1'b0}}, stage_set, SHARD};
    end
  end

  fdb_home_stream_out #(
    .WIDTH(HOME_INV_BITS)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(offer),
    .in_ready(port_ready),
    .in_data(next_data),
    .out_valid(inv_valid),
    .out_ready(inv_ready),
    .out_data(inv_data)
  );

  // Merge error invalidations per cache set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        pending[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (ecc_valid && ecc_set == 4'(s)) begin
          pending[s] <= (stage_load && pending_pick[s] ? '0 : pending[s]) | ecc_sharers;
        end else if (stage_load && pending_pick[s]) begin
          pending[s] <= '0;
        end
      end
    end
  end

endmodule
