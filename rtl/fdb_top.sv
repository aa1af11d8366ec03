// Havre-FDB top level

module fdb_top
  import fdb_pkg::*;
(
  input  logic [1:0] pipe0_req_valid,
  output logic pipe0_req_ready,
  input  logic [23:0] pipe0_req_vlan,
  input  logic [95:0] pipe0_req_da,
  input  logic [95:0] pipe0_req_sa,
  input  logic [15:0] pipe0_req_port,
  output logic [1:0] pipe0_rsp_valid,
  input  logic pipe0_rsp_ready,
  output logic [15:0] pipe0_rsp_port,
  output logic [1:0] pipe0_rsp_hit,
  output logic [1:0] pipe0_rsp_src_known,
  output logic [1:0] pipe0_rsp_moved,

  input  logic [1:0] pipe1_req_valid,
  output logic pipe1_req_ready,
  input  logic [23:0] pipe1_req_vlan,
  input  logic [95:0] pipe1_req_da,
  input  logic [95:0] pipe1_req_sa,
  input  logic [15:0] pipe1_req_port,
  output logic [1:0] pipe1_rsp_valid,
  input  logic pipe1_rsp_ready,
  output logic [15:0] pipe1_rsp_port,
  output logic [1:0] pipe1_rsp_hit,
  output logic [1:0] pipe1_rsp_src_known,
  output logic [1:0] pipe1_rsp_moved,

  input  logic [1:0] pipe2_req_valid,
  output logic pipe2_req_ready,
  input  logic [23:0] pipe2_req_vlan,
  input  logic [95:0] pipe2_req_da,
  input  logic [95:0] pipe2_req_sa,
  input  logic [15:0] pipe2_req_port,
  output logic [1:0] pipe2_rsp_valid,
  input  logic pipe2_rsp_ready,
  output logic [15:0] pipe2_rsp_port,
  output logic [1:0] pipe2_rsp_hit,
  output logic [1:0] pipe2_rsp_src_known,
  output logic [1:0] pipe2_rsp_moved,

  input  logic [1:0] pipe3_req_valid,
  output logic pipe3_req_ready,
  input  logic [23:0] pipe3_req_vlan,
  input  logic [95:0] pipe3_req_da,
  input  logic [95:0] pipe3_req_sa,
  input  logic [15:0] pipe3_req_port,
  output logic [1:0] pipe3_rsp_valid,
  input  logic pipe3_rsp_ready,
  output logic [15:0] pipe3_rsp_port,
  output logic [1:0] pipe3_rsp_hit,
  output logic [1:0] pipe3_rsp_src_known,
  output logic [1:0] pipe3_rsp_moved,

  input  logic host_cmd_tvalid,
  output logic host_cmd_tready,
  input  logic [63:0] host_cmd_tdata,
  input  logic host_cmd_tlast,

  output logic host_ntf_tvalid,
  input  logic host_ntf_tready,
  output logic [63:0] host_ntf_tdata,
  output logic host_ntf_tlast,

  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [7:0] ring_out_data,

  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Synchronize the resets
  logic core_rst_n;
  logic ring_core_rst_n;

  fdb_reset_sync u_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  fdb_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_core_rst_n)
  );

  // Chain the ring through home and caches 0 to 3
  logic [5:0] ring_valid;
  logic [5:0] ring_ready;
  logic [7:0] ring_data [6];

  // Open the ring input four cycles after the ring reset releases, so that
  // every node is out of reset by then
  logic [1:0] ring_wait;
  logic ring_open;
  logic ring_accepting;

  always_ff @(posedge ring_clk) begin
    if (!ring_core_rst_n) begin
      ring_wait <= 2'd0;
      ring_open <= 1'b0;
    end else begin
      if (!ring_open) begin
        ring_wait <= ring_wait + 2'd1;
      end
      if (ring_wait == 2'd3) begin
        ring_open <= 1'b1;
      end
    end
  end

  assign ring_accepting = ring_open & ring_core_rst_n;
  assign ring_valid[0] = ring_in_valid & ring_accepting;
  assign ring_data[0] = ring_in_data;
  assign ring_in_ready = ring_ready[0] & ring_accepting;

  assign ring_out_valid = ring_valid[5];
  assign ring_out_data = ring_data[5];
  assign ring_ready[5] = ring_out_ready;

  // Connect the partitions to the networks
  logic [CACHES-1:0] cache_req_valid;
  logic [CACHES-1:0] cache_req_ready;
  logic [CACHES*REQ_BITS-1:0] cache_req_data;
  logic [CACHES-1:0] cache_fill_valid;
  logic [CACHES*FILL_BITS-1:0] cache_fill_data;
  logic [CACHES-1:0] cache_inv_valid;
  logic [CACHES-1:0] cache_inv_ready;
  logic [CACHES*INV_BITS-1:0] cache_inv_data;

  logic [SHARDS-1:0] shard_req_valid;
  logic [SHARDS-1:0] shard_req_ready;
  logic [SHARDS*HOME_REQ_BITS-1:0] shard_req_data;
  logic [SHARDS-1:0] shard_fill_valid;
  logic [SHARDS-1:0] shard_fill_ready;
  logic [SHARDS*HOME_FILL_BITS-1:0] shard_fill_data;
  logic [SHARDS-1:0] shard_inv_valid;
  logic [SHARDS-1:0] shard_inv_ready;
  logic [SHARDS*HOME_INV_BITS-1:0] shard_inv_data;

  // Place cache 0 under pipe 0
  fdb_cache u_cache0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[CACHE_SCAN_CHAINS*0 +: CACHE_SCAN_CHAINS]),
    .scan_out(scan_out[CACHE_SCAN_CHAINS*0 +: CACHE_SCAN_CHAINS]),
    .pipe_req_valid(pipe0_req_valid),
    .pipe_req_ready(pipe0_req_ready),
    .pipe_req_vlan(pipe0_req_vlan),
    .pipe_req_da(pipe0_req_da),
    .pipe_req_sa(pipe0_req_sa),
    .pipe_req_port(pipe0_req_port),
    .pipe_rsp_valid(pipe0_rsp_valid),
    .pipe_rsp_ready(pipe0_rsp_ready),
    .pipe_rsp_port(pipe0_rsp_port),
    .pipe_rsp_hit(pipe0_rsp_hit),
    .pipe_rsp_src_known(pipe0_rsp_src_known),
    .pipe_rsp_moved(pipe0_rsp_moved),
    .req_valid(cache_req_valid[0]),
    .req_ready(cache_req_ready[0]),
    .req_data(cache_req_data[REQ_BITS*0 +: REQ_BITS]),
    .fill_valid(cache_fill_valid[0]),
    .fill_data(cache_fill_data[FILL_BITS*0 +: FILL_BITS]),
    .inv_valid(cache_inv_valid[0]),
    .inv_ready(cache_inv_ready[0]),
    .inv_data(cache_inv_data[INV_BITS*0 +: INV_BITS]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_ready(ring_ready[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_ready(ring_ready[2]),
    .ring_out_data(ring_data[2])
  );

  // Place cache 1 under pipe 1
  fdb_cache u_cache1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[CACHE_SCAN_CHAINS*1 +: CACHE_SCAN_CHAINS]),
    .scan_out(scan_out[CACHE_SCAN_CHAINS*1 +: CACHE_SCAN_CHAINS]),
    .pipe_req_valid(pipe1_req_valid),
    .pipe_req_ready(pipe1_req_ready),
    .pipe_req_vlan(pipe1_req_vlan),
    .pipe_req_da(pipe1_req_da),
    .pipe_req_sa(pipe1_req_sa),
    .pipe_req_port(pipe1_req_port),
    .pipe_rsp_valid(pipe1_rsp_valid),
    .pipe_rsp_ready(pipe1_rsp_ready),
    .pipe_rsp_port(pipe1_rsp_port),
    .pipe_rsp_hit(pipe1_rsp_hit),
    .pipe_rsp_src_known(pipe1_rsp_src_known),
    .pipe_rsp_moved(pipe1_rsp_moved),
    .req_valid(cache_req_valid[1]),
    .req_ready(cache_req_ready[1]),
    .req_data(cache_req_data[REQ_BITS*1 +: REQ_BITS]),
    .fill_valid(cache_fill_valid[1]),
    .fill_data(cache_fill_data[FILL_BITS*1 +: FILL_BITS]),
    .inv_valid(cache_inv_valid[1]),
    .inv_ready(cache_inv_ready[1]),
    .inv_data(cache_inv_data[INV_BITS*1 +: INV_BITS]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_ready(ring_ready[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_ready(ring_ready[3]),
    .ring_out_data(ring_data[3])
  );

  // Place cache 2 under pipe 2
  fdb_cache u_cache2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[CACHE_SCAN_CHAINS*2 +: CACHE_SCAN_CHAINS]),
    .scan_out(scan_out[CACHE_SCAN_CHAINS*2 +: CACHE_SCAN_CHAINS]),
    .pipe_req_valid(pipe2_req_valid),
    .pipe_req_ready(pipe2_req_ready),
    .pipe_req_vlan(pipe2_req_vlan),
    .pipe_req_da(pipe2_req_da),
    .pipe_req_sa(pipe2_req_sa),
    .pipe_req_port(pipe2_req_port),
    .pipe_rsp_valid(pipe2_rsp_valid),
    .pipe_rsp_ready(pipe2_rsp_ready),
    .pipe_rsp_port(pipe2_rsp_port),
    .pipe_rsp_hit(pipe2_rsp_hit),
    .pipe_rsp_src_known(pipe2_rsp_src_known),
    .pipe_rsp_moved(pipe2_rsp_moved),
    .req_valid(cache_req_valid[2]),
    .req_ready(cache_req_ready[2]),
    .req_data(cache_req_data[REQ_BITS*2 +: REQ_BITS]),
    .fill_valid(cache_fill_valid[2]),
    .fill_data(cache_fill_data[FILL_BITS*2 +: FILL_BITS]),
    .inv_valid(cache_inv_valid[2]),
    .inv_ready(cache_inv_ready[2]),
    .inv_data(cache_inv_data[INV_BITS*2 +: INV_BITS]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_ready(ring_ready[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_ready(ring_ready[4]),
    .ring_out_data(ring_data[4])
  );

  // Place cache 3 under pipe 3
  fdb_cache u_cache3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[CACHE_SCAN_CHAINS*3 +: CACHE_SCAN_CHAINS]),
    .scan_out(scan_out[CACHE_SCAN_CHAINS*3 +: CACHE_SCAN_CHAINS]),
    .pipe_req_valid(pipe3_req_valid),
    .pipe_req_ready(pipe3_req_ready),
    .pipe_req_vlan(pipe3_req_vlan),
    .pipe_req_da(pipe3_req_da),
    .pipe_req_sa(pipe3_req_sa),
    .pipe_req_port(pipe3_req_port),
    .pipe_rsp_valid(pipe3_rsp_valid),
    .pipe_rsp_ready(pipe3_rsp_ready),
    .pipe_rsp_port(pipe3_rsp_port),
    .pipe_rsp_hit(pipe3_rsp_hit),
    .pipe_rsp_src_known(pipe3_rsp_src_known),
    .pipe_rsp_moved(pipe3_rsp_moved),
    .req_valid(cache_req_valid[3]),
    .req_ready(cache_req_ready[3]),
    .req_data(cache_req_data[REQ_BITS*3 +: REQ_BITS]),
    .fill_valid(cache_fill_valid[3]),
    .fill_data(cache_fill_data[FILL_BITS*3 +: FILL_BITS]),
    .inv_valid(cache_inv_valid[3]),
    .inv_ready(cache_inv_ready[3]),
    .inv_data(cache_inv_data[INV_BITS*3 +: INV_BITS]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_ready(ring_ready[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_ready(ring_ready[5]),
    .ring_out_data(ring_data[5])
  );

  // Place home with the host streams
  fdb_home u_home (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[CACHES*CACHE_SCAN_CHAINS +: HOME_SCAN_CHAINS]),
    .scan_out(scan_out[CACHES*CACHE_SCAN_CHAINS +: HOME_SCAN_CHAINS]),
    .req_valid(shard_req_valid),
    .req_ready(shard_req_ready),
    .req_data(shard_req_data),
    .fill_valid(shard_fill_valid),
    .fill_ready(shard_fill_ready),
    .fill_data(shard_fill_data),
    .inv_valid(shard_inv_valid),
    .inv_ready(shard_inv_ready),
    .inv_data(shard_inv_data),
    .host_cmd_tvalid(host_cmd_tvalid),
    .host_cmd_tready(host_cmd_tready),
    .host_cmd_tdata(host_cmd_tdata),
    .host_cmd_tlast(host_cmd_tlast),
    .host_ntf_tvalid(host_ntf_tvalid),
    .host_ntf_tready(host_ntf_tready),
    .host_ntf_tdata(host_ntf_tdata),
    .host_ntf_tlast(host_ntf_tlast),
    .ring_in_valid(ring_valid[0]),
    .ring_in_ready(ring_ready[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_ready(ring_ready[1]),
    .ring_out_data(ring_data[1])
  );

  // Carry requests, fills and invalidations
  fdb_top_request_network u_request_network (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cache_valid(cache_req_valid),
    .cache_ready(cache_req_ready),
    .cache_data(cache_req_data),
    .shard_valid(shard_req_valid),
    .shard_ready(shard_req_ready),
    .shard_data(shard_req_data)
  );

  fdb_top_fill_network u_fill_network (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .shard_valid(shard_fill_valid),
    .shard_ready(shard_fill_ready),
    .shard_data(shard_fill_data),
    .cache_valid(cache_fill_valid),
    .cache_data(cache_fill_data)
  );

  fdb_top_invalidate_network u_invalidate_network (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .shard_valid(shard_inv_valid),
    .shard_ready(shard_inv_ready),
    .shard_data(shard_inv_data),
    .cache_valid(cache_inv_valid),
    .cache_ready(cache_inv_ready),
    .cache_data(cache_inv_data)
  );

  // Stitch the top chains after placement
  logic [TOP_SCAN_CHAINS-1:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
