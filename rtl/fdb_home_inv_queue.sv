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
  logic load;
  logic take_set;
  logic prefer_set;

  fdb_home_fifo #(
    .WIDTH(HOME_INV_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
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

  // Alternate between queued invalidations and error set invalidations
  assign load = !inv_valid || inv_ready;
  assign take_set = load && (|pending_any) && (empty || prefer_set);
  assign pop = load && !empty && !take_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      prefer_set <= 1'b0;
    end else begin
      if (load) begin
        inv_valid <= !empty || (|pending_any);
      end
      if (take_set) begin
        prefer_set <= 1'b0;
      end else if (pop) begin
        prefer_set <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_set) begin
      inv_data.sharers <= pending[pick_set];
      inv_data.msg.kind <= INV_SET;
      inv_data.msg.key <= {{(KEY_BITS - CACHE_SET_BITS){1'b0}}, pick_set, SHARD};
    end else if (pop) begin
      inv_data <= head;
    end
  end

  // Merge error invalidations per cache set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        pending[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (take_set && pending_pick[s]) begin
          pending[s] <= '0;
        end
        if (ecc_valid && ecc_set == 4'(s)) begin
          pending[s] <= (take_set && pending_pick[s] ? '0 : pending[s]) | ecc_sharers;
        end
      end
    end
  end

endmodule
