// Cache valid, seen and victim state

module fdb_cache_table
  import fdb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Lane reads in the tag compare stage
  input  logic [3:0]                lane_lookup,
  input  logic [CACHE_SET_BITS-1:0] lane_set [4],
  input  logic [7:0]                lane_bad [4],
  output logic [7:0]                lane_valid [4],
  output logic [7:0]                lane_seen [4],
  output logic [3:0]                lane_parity_error,

  // Invalidation
  input  logic                      inv_clear,
  input  logic [CACHE_SET_BITS-1:0] inv_set,
  input  logic [7:0]                inv_ways,
  input  logic                      age_tick,

  // Refresh sent
  input  logic [1:0]                seen_mark,
  input  logic [CACHE_SET_BITS-1:0] seen_set [2],
  input  logic [2:0]                seen_way [2],

  // Install
  input  logic [CACHE_SET_BITS-1:0] install_set,
  output logic [7:0]                install_valid,
  output logic [2:0]                install_pointer,
  input  logic                      install_clear,
  input  logic                      install_fill,
  input  logic [2:0]                install_way
);

  localparam int SETS = 1 << CACHE_SET_BITS;

  logic [7:0] valid [SETS];
  logic [7:0] seen [SETS];
  logic [2:0] victim [SETS];

  // Read rows for each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = valid[lane_set[lane]];
      lane_seen[lane] = seen[lane_set[lane]];
      lane_parity_error[lane] = lane_lookup[lane] && |(lane_valid[lane] & lane_bad[lane]);
    end
  end

  assign install_valid = valid[install_set];
  assign install_pointer = victim[install_set];

  // Update valid bits, clears first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        valid[set] <= 8'h00;
      end
    end else begin
      for (int set = 0; set < SETS; set++) begin
        logic [7:0] clear;
        logic [7:0] fill;
        clear = 8'h00;
        fill = 8'h00;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_lookup[lane] && lane_set[lane] == CACHE_SET_BITS'(set)) begin
            clear = clear | lane_bad[lane];
          end
        end
        if (inv_clear && inv_set == CACHE_SET_BITS'(set)) begin
          clear = clear | inv_ways;
        end
        if (install_set == CACHE_SET_BITS'(set)) begin
          if (install_clear) begin
            clear[install_way] = 1'b1;
          end
          if (install_fill) begin
            fill[install_way] = 1'b1;
          end
        end
        valid[set] <= (valid[set] | fill) & ~clear;
      end
    end
  end

  // Update seen bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        seen[set] <= 8'h00;
      end
    end else if (age_tick) begin
      for (int set = 0; set < SETS; set++) begin
        seen[set] <= 8'h00;
      end
    end else begin
      for (int set = 0; set < SETS; set++) begin
        for (int packet = 0; packet < 2; packet++) begin
          if (seen_mark[packet] && seen_set[packet] == CACHE_SET_BITS'(set)) begin
            seen[set][seen_way[packet]] <= 1'b1;
          end
        end
        if (install_clear && install_set == CACHE_SET_BITS'(set)) begin
          seen[set][install_way] <= 1'b0;
        end
      end
    end
  end

  // Advance the victim pointer past each victim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        victim[set] <= 3'd0;
      end
    end else if (install_clear) begin
      victim[install_set] <= install_way + 3'd1;
    end
  end

endmodule
