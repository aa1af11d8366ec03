// Fill network

module fdb_top_fill_network
  import fdb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [SHARDS-1:0] shard_valid,
  output logic [SHARDS-1:0] shard_ready,
  input  logic [SHARDS*HOME_FILL_BITS-1:0] shard_data,

  output logic [CACHES-1:0] cache_valid,
  output logic [CACHES*FILL_BITS-1:0] cache_data
);

  localparam int DEPTH = 3;

  logic [CACHES-1:0] link_valid [SHARDS];
  logic [FILL_BITS-1:0] link_data [SHARDS];
  logic [CACHES-1:0] credit_return [SHARDS];

  // Route by the destination cache
  for (genvar s = 0; s < SHARDS; s++) begin : g_source
    home_fill_t fill;
    logic [CACHES-1:0] cache;

    assign fill = shard_data[HOME_FILL_BITS*s +: HOME_FILL_BITS];
    assign cache = CACHES'(1) << fill.cache;

    fdb_top_source #(
      .WIDTH(FILL_BITS),
      .DESTINATIONS(CACHES),
      .CREDITS(DEPTH)
    ) u_source (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(shard_valid[s]),
      .in_ready(shard_ready[s]),
      .in_data(fill.msg),
      .in_destinations(cache),
      .link_valid(link_valid[s]),
      .link_data(link_data[s]),
      .credit_return(credit_return[s])
    );
  end

  // Deliver one fill per cycle, which the cache always takes
  for (genvar c = 0; c < CACHES; c++) begin : g_destination
    logic [SHARDS-1:0] arriving;
    logic [SHARDS*FILL_BITS-1:0] arriving_data;
    logic [SHARDS-1:0] returning;

    for (genvar s = 0; s < SHARDS; s++) begin : g_link
      assign arriving[s] = link_valid[s][c];
      assign arriving_data[FILL_BITS*s +: FILL_BITS] = link_data[s];
      assign credit_return[s][c] = returning[s];
    end

    fdb_top_destination #(
      .WIDTH(FILL_BITS),
      .SOURCES(SHARDS),
      .DEPTH(DEPTH),
      .SOURCE_BITS(0)
    ) u_destination (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .link_valid(arriving),
      .link_data(arriving_data),
      .credit_return(returning),
      .out_valid(cache_valid[c]),
      .out_ready(1'b1),
      .out_data(cache_data[FILL_BITS*c +: FILL_BITS])
    );
  end

endmodule
