// Cache lookup lane

module fdb_cache_lane
  import fdb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Stage 2 inputs
  input  logic                      lookup_valid,
  input  logic [KEY_BITS-1:0]       lookup_key,
  input  logic [1:0]                steal_owner,
  input  logic [KEY_BITS-1:0]       steal_key,
  input  logic [CACHE_SET_BITS-1:0] steal_set,
  input  logic [1:0]                steal_half,
  input  logic                      steal_write,
  input  logic [255:0]              write_data,
  output logic [KEY_BITS-1:0]       stage_key,

  // Read and tag compare stages
  output logic [1:0]                read_stage_owner,
  output logic [CACHE_SET_BITS-1:0] read_stage_set,
  output logic [1:0]                compare_owner,
  output logic [CACHE_SET_BITS-1:0] compare_set,
  input  logic [7:0]                valid_row,
  input  logic [7:0]                seen_row,
  output logic [7:0]                compare_match,
  output logic [7:0]                compare_bad,
  output logic [511:0]              compare_data,

  // Stage 5 result
  output logic                      result_valid,
  output logic [KEY_BITS-1:0]       result_key,
  output logic [CACHE_SET_BITS-1:0] result_set,
  output logic                      result_hit,
  output logic [2:0]                result_way,
  output logic [PORT_BITS-1:0]      result_port,
  output logic                      result_static,
  output logic                      result_seen
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_LOOKUP = 2'd1;

  // Hash the key and address the SRAM
  logic [CACHE_SET_BITS-1:0] lookup_set;
  logic [1:0] address_owner;
  logic [KEY_BITS-1:0] address_key;
  logic [CACHE_SET_BITS-1:0] address_set;
  logic [1:0] address_enable;
  logic address_write;

  assign lookup_set = CACHE_SET_BITS'(key_index(lookup_key));

  always_comb begin
    if (lookup_valid) begin
      address_owner = OWNER_LOOKUP;
      address_enable = 2'b11;
      address_write = 1'b0;
      address_key = lookup_key;
      address_set = lookup_set;
    end else begin
      address_owner = steal_owner;
      address_enable = steal_half;
      address_write = steal_write;
      address_key = steal_key;
      address_set = steal_set;
    end
  end

  // Hold ways 0 to 3 and ways 4 to 7
  logic [255:0] read_low;
  logic [255:0] read_high;

  fdb_sram_64x256 u_sram_low (
    .clk        (clk),
    .enable     (address_enable[0]),
    .write      (address_write),
    .address    (address_set),
    .write_data (write_data),
    .read_data  (read_low)
  );

  fdb_sram_64x256 u_sram_high (
    .clk        (clk),
    .enable     (address_enable[1]),
    .write      (address_write),
    .address    (address_set),
    .write_data (write_data),
    .read_data  (read_high)
  );

  // Read the SRAM
  logic [1:0] read_owner;
  logic [KEY_BITS-1:0] read_key;
  logic [CACHE_SET_BITS-1:0] read_set;
  logic [1:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner <= OWNER_NONE;
      read_done <= 2'b00;
    end else begin
      read_owner <= address_owner;
      read_done <= address_write ? 2'b00 : address_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_key <= address_key;
    read_set <= address_set;
  end

  assign read_stage_owner = read_owner;
  assign read_stage_set = read_set;
  assign stage_key = read_key;

  // Capture the macro outputs before any logic
  logic gated_clk_low;
  logic gated_clk_high;
  logic [255:0] capture_low;
  logic [255:0] capture_high;

  fdb_clock_gate u_gate_low (
    .clk       (clk),
    .enable    (read_done[0]),
    .test_mode (test_mode),
    .gated_clk (gated_clk_low)
  );

  fdb_clock_gate u_gate_high (
    .clk       (clk),
    .enable    (read_done[1]),
    .test_mode (test_mode),
    .gated_clk (gated_clk_high)
  );

  always_ff @(posedge gated_clk_low) begin
    capture_low <= read_low;
  end

  always_ff @(posedge gated_clk_high) begin
    capture_high <= read_high;
  end

  logic [1:0] capture_owner;
  logic [KEY_BITS-1:0] capture_key;
  logic [CACHE_SET_BITS-1:0] capture_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_owner <= OWNER_NONE;
    end else begin
      capture_owner <= read_owner;
    end
  end

  always_ff @(posedge clk) begin
    capture_key <= read_key;
    capture_set <= read_set;
  end

  // Compare tags and check parity
  logic [63:0] entry [8];
  logic [7:0] hit_ways;
  logic hit_any;
  logic [2:0] hit_way;

  assign compare_data = {capture_high, capture_low};
  assign compare_owner = capture_owner;
  assign compare_set = capture_set;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      entry[way] = compare_data[way*64 +: 64];
      compare_match[way] = entry[way][CACHE_TAG_BITS-1:0] == capture_key[KEY_BITS-1:KEY_BITS-CACHE_TAG_BITS];
      compare_bad[way] = ^entry[way];
    end
  end

  // A parity error on any valid way makes the lookup a miss. It only
  // enters the hit bit, so the way and port choice need not wait for it.
  assign hit_ways = compare_match & valid_row;
  assign hit_any = |hit_ways && !(|(valid_row & compare_bad));

  always_comb begin
    hit_way = 3'd0;
    for (int way = 7; way >= 0; way--) begin
      if (hit_ways[way]) begin
        hit_way = 3'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= capture_owner == OWNER_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    result_key <= capture_key;
    result_set <= capture_set;
    result_hit <= hit_any;
    result_way <= hit_way;
    result_port <= entry[hit_way][CACHE_TAG_BITS +: PORT_BITS];
    result_static <= entry[hit_way][CACHE_TAG_BITS+PORT_BITS];
    result_seen <= seen_row[hit_way];
  end

endmodule
