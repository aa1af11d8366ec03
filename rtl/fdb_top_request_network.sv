// Request network

module fdb_top_request_network
  import fdb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [CACHES-1:0] cache_valid,
  output logic [CACHES-1:0] cache_ready,
  input  logic [CACHES*REQ_BITS-1:0] cache_data,

  output logic [SHARDS-1:0] shard_valid,
  input  logic [SHARDS-1:0] shard_ready,
  output logic [SHARDS*HOME_REQ_BITS-1:0] shard_data
);

  // Three entries per source and shard cover the credit loop at one request
  // per cycle
  localparam int DEPTH = 3;

  logic [SHARDS-1:0] link_valid [CACHES];
  logic [REQ_BITS-1:0] link_data [CACHES];
  logic [SHARDS-1:0] credit_return [CACHES];

  // Route by the key's shard
  for (genvar c = 0; c < CACHES; c++) begin : g_source
    req_msg_t request;
    logic [1:0] shard_index;
    logic [SHARDS-1:0] shard;

    assign request = cache_data[REQ_BITS*c +: REQ_BITS];
    assign shard_index = 2'(key_index(request.key));
    assign shard = SHARDS'(1) << shard_index;

    fdb_top_source #(
      .WIDTH(REQ_BITS),
      .DESTINATIONS(SHARDS),
      .CREDITS(DEPTH)
    ) u_source (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(cache_valid[c]),
      .in_ready(cache_ready[c]),
      .in_data(request),
      .in_destinations(shard),
      .link_valid(link_valid[c]),
      .link_data(link_data[c]),
      .credit_return(credit_return[c])
    );
  end

  // Arbitrate at each shard and add the source cache
  for (genvar s = 0; s < SHARDS; s++) begin : g_destination
    logic [CACHES-1:0] arriving;
    logic [CACHES*REQ_BITS-1:0] arriving_data;
    logic [CACHES-1:0] returning;

    for (genvar c = 0; c < CACHES; c++) begin : g_link
      assign arriving[c] = link_valid[c][s];
      assign arriving_data[REQ_BITS*c +: REQ_BITS] = link_data[c];
      assign credit_return[c][s] = returning[c];
    end

    fdb_top_destination #(
      .WIDTH(REQ_BITS),
      .SOURCES(CACHES),
      .DEPTH(DEPTH),
      .SOURCE_BITS(2)
    ) u_destination (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .link_valid(arriving),
      .link_data(arriving_data),
      .credit_return(returning),
      .out_valid(shard_valid[s]),
      .out_ready(shard_ready[s]),
      .out_data(shard_data[HOME_REQ_BITS*s +: HOME_REQ_BITS])
    );
  end

endmodule
