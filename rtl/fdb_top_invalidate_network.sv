// Invalidate network

module fdb_top_invalidate_network
  import fdb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [SHARDS-1:0] shard_valid,
  output logic [SHARDS-1:0] shard_ready,
  input  logic [SHARDS*HOME_INV_BITS-1:0] shard_data,

  output logic [CACHES-1:0] cache_valid,
  input  logic [CACHES-1:0] cache_ready,
  output logic [CACHES*INV_BITS-1:0] cache_data
);

  // Invalidations are rare, so two entries per source and cache are enough
  localparam int DEPTH = 2;

  logic [CACHES-1:0] link_valid [SHARDS];
  logic [INV_BITS-1:0] link_data [SHARDS];
  logic [CACHES-1:0] credit_return [SHARDS];

  // Send one copy to every sharer
  for (genvar s = 0; s < SHARDS; s++) begin : g_source
    home_inv_t invalidation;

    assign invalidation = shard_data[HOME_INV_BITS*s +: HOME_INV_BITS];

    fdb_top_source #(
      .WIDTH(INV_BITS),
      .DESTINATIONS(CACHES),
      .CREDITS(DEPTH)
    ) u_source (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(shard_valid[s]),
      .in_ready(shard_ready[s]),
      .in_data(invalidation.msg),
      .in_destinations(invalidation.sharers),
      .link_valid(link_valid[s]),
      .link_data(link_data[s]),
      .credit_return(credit_return[s])
    );
  end

  // Arbitrate at each cache
  for (genvar c = 0; c < CACHES; c++) begin : g_destination
    logic [SHARDS-1:0] arriving;
    logic [SHARDS*INV_BITS-1:0] arriving_data;
    logic [SHARDS-1:0] returning;

    for (genvar s = 0; s < SHARDS; s++) begin : g_link
      assign arriving[s] = link_valid[s][c];
      assign arriving_data[INV_BITS*s +: INV_BITS] = link_data[s];
      assign credit_return[s][c] = returning[s];
    end

    fdb_top_destination #(
      .WIDTH(INV_BITS),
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
      .out_ready(cache_ready[c]),
      .out_data(cache_data[INV_BITS*c +: INV_BITS])
    );
  end

endmodule
