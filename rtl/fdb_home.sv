// Home partition

module fdb_home
  import fdb_pkg::*;
  import fdb_home_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HOME_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [HOME_SCAN_CHAINS-1:0] scan_out,

  input  logic [SHARDS-1:0] req_valid,
  output logic [SHARDS-1:0] req_ready,
  input  logic [SHARDS*HOME_REQ_BITS-1:0] req_data,

  output logic [SHARDS-1:0] fill_valid,
  input  logic [SHARDS-1:0] fill_ready,
  output logic [SHARDS*HOME_FILL_BITS-1:0] fill_data,

  output logic [SHARDS-1:0] inv_valid,
  input  logic [SHARDS-1:0] inv_ready,
  output logic [SHARDS*HOME_INV_BITS-1:0] inv_data,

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
  output logic [7:0] ring_out_data
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_rst_n;
  logic host_ready_rst_n;
  logic ring_core_rst_n;

  fdb_reset_sync u_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  // Each ready output has a synchronizer of its own beside its pin, so that
  // no reset net runs across the partition to a port
  fdb_reset_sync u_host_ready_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(host_ready_rst_n)
  );

  fdb_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_core_rst_n)
  );

  // ------------------------------------------------------------------
  // Configuration ring and registers
  // ------------------------------------------------------------------

  localparam int CONFIG_REGS = 4;
  localparam int COUNTERS = 8;
  localparam logic [CONFIG_REGS*8-1:0] CONFIG_RESET = {8'd3, 8'd20, 8'h00, 8'h07};

  // CONTROL bits 7 to 3 and INJECT bits 7 to 2 have no function here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CONFIG_REGS*8-1:0] config_copy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic config_loaded;
  logic config_commit;
  logic [COUNTERS*16-1:0] counters;

  logic node_in_valid;
  logic node_in_ready;
  logic [7:0] node_in_data;
  logic node_out_valid;
  logic node_out_ready;
  logic [7:0] node_out_data;

  // Register the ring at the pins on both sides of the node
  fdb_home_stream_in #(
    .WIDTH(8)
  ) u_ring_in_port (
    .clk(ring_clk),
    .rst_n(ring_core_rst_n),
    .ready_rst_n(ring_core_rst_n),
    .test_mode(test_mode),
    .enable(1'b1),
    .in_valid(ring_in_valid),
    .in_ready(ring_in_ready),
    .in_data(ring_in_data),
    .out_valid(node_in_valid),
    .out_ready(node_in_ready),
    .out_data(node_in_data)
  );

  fdb_home_stream_out #(
    .WIDTH(8)
  ) u_ring_out_port (
    .clk(ring_clk),
    .rst_n(ring_core_rst_n),
    .test_mode(test_mode),
    .in_valid(node_out_valid),
    .in_ready(node_out_ready),
    .in_data(node_out_data),
    .out_valid(ring_out_valid),
    .out_ready(ring_out_ready),
    .out_data(ring_out_data)
  );

  fdb_ring_node #(
    .NODE_TYPE(NODE_HOME),
    .CONFIG_REGS(CONFIG_REGS),
    .CONFIG_RESET(CONFIG_RESET),
    .COUNTERS(COUNTERS)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_in_valid(node_in_valid),
    .ring_in_ready(node_in_ready),
    .ring_in_data(node_in_data),
    .ring_out_valid(node_out_valid),
    .ring_out_ready(node_out_ready),
    .ring_out_data(node_out_data),
    .config_copy(config_copy),
    .config_loaded(config_loaded),
    .config_commit(config_commit),
    .counters(counters)
  );

  logic learn_enable;
  logic aging_enable;
  logic move_enable;
  logic [4:0] age_period_log2;
  logic [2:0] age_limit;
  logic inject_armed;
  logic [1:0] inject_mode;
  logic [SHARDS-1:0] inject_request;
  logic [SHARDS-1:0] inject_grant;

  // Clamp the committed values
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      learn_enable <= 1'b0;
      aging_enable <= 1'b0;
      move_enable <= 1'b0;
      age_period_log2 <= 5'd20;
      age_limit <= 3'd3;
    end else begin
      learn_enable <= config_copy[0];
      aging_enable <= config_copy[1] & config_loaded;
      move_enable <= config_copy[2];
      if (config_copy[23:16] < 8'd10) begin
        age_period_log2 <= 5'd10;
      end else if (config_copy[23:16] > 8'd30) begin
        age_period_log2 <= 5'd30;
      end else begin
        age_period_log2 <= config_copy[20:16];
      end
      if (config_copy[31:24] < 8'd3) begin
        age_limit <= 3'd3;
      end else if (config_copy[31:24] > 8'd7) begin
        age_limit <= 3'd7;
      end else begin
        age_limit <= config_copy[26:24];
      end
    end
  end

  // Arm one injection per commit, for the first entry write that follows
  always_comb begin
    logic taken;
    taken = 1'b0;
    inject_grant = '0;
    for (int s = 0; s < SHARDS; s++) begin
      if (inject_armed && inject_request[s] && !taken) begin
        inject_grant[s] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_armed <= 1'b0;
      inject_mode <= 2'd0;
    end else if (config_commit && config_copy[15:8] != 8'd0) begin
      inject_armed <= 1'b1;
      inject_mode <= config_copy[9:8];
    end else if (|inject_grant) begin
      inject_armed <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Shards
  // ------------------------------------------------------------------

  logic [SHARDS-1:0] req_ready_q;
  logic [SHARDS-1:0] cleared;
  logic table_ready;
  logic age_step;
  logic age_tick;
  logic [SHARDS-1:0] step_hold;

  logic [SHARDS-1:0] host_valid;
  op_kind_t host_kind;
  logic [HOME_TAG_BITS-1:0] host_key_tag;
  logic [BUCKET_BITS-1:0] host_bucket;
  logic [PORT_BITS-1:0] host_port;
  logic [SHARDS-1:0] host_accept;
  logic [SHARDS-1:0] reply_valid;
  logic [SHARDS-1:0] reply_retry;
  logic [SHARDS-1:0][3:0] reply_status;
  logic [SHARDS-1:0][PORT_BITS-1:0] reply_port;
  logic [SHARDS-1:0] reply_static;
  logic flush_start;
  logic [SHARDS-1:0] flush_done;

  logic [SHARDS-1:0] notice_valid;
  logic [SHARDS-1:0] notice_ready;
  notice_t [SHARDS-1:0] notice_data;
  logic [SHARDS-1:0] ecc_notice_valid;
  logic [SHARDS-1:0] ecc_notice_ready;
  logic [SHARDS-1:0][BUCKET_BITS-1:0] ecc_notice_bucket;
  events_t [SHARDS-1:0] events;

  for (genvar s = 0; s < SHARDS; s++) begin : g_shard
    logic ready_rst_n;

    fdb_reset_sync u_ready_reset_sync (
      .clk(clk),
      .arst_n(rst_n),
      .test_mode(test_mode),
      .rst_n(ready_rst_n)
    );

    // Ready falls with the reset, without waiting for an edge
    assign req_ready[s] = req_ready_q[s] & ready_rst_n;

    fdb_home_shard #(
      .SHARD(2'(s))
    ) u_shard (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .req_valid(req_valid[s]),
      .req_ready(req_ready_q[s]),
      .req_data(req_data[s * HOME_REQ_BITS +: HOME_REQ_BITS]),
      .fill_valid(fill_valid[s]),
      .fill_ready(fill_ready[s]),
      .fill_data(fill_data[s * HOME_FILL_BITS +: HOME_FILL_BITS]),
      .inv_valid(inv_valid[s]),
      .inv_ready(inv_ready[s]),
      .inv_data(inv_data[s * HOME_INV_BITS +: HOME_INV_BITS]),
      .config_loaded(config_loaded),
      .learn_enable(learn_enable),
      .aging_enable(aging_enable),
      .move_enable(move_enable),
      .age_limit(age_limit),
      .age_step(age_step),
      .age_tick(age_tick),
      .step_hold(step_hold[s]),
      .host_valid(host_valid[s]),
      .host_kind(host_kind),
      .host_key_tag(host_key_tag),
      .host_bucket(host_bucket),
      .host_port(host_port),
      .host_accept(host_accept[s]),
      .reply_valid(reply_valid[s]),
      .reply_retry(reply_retry[s]),
      .reply_status(reply_status[s]),
      .reply_port(reply_port[s]),
      .reply_static(reply_static[s]),
      .flush_start(flush_start),
      .flush_done(flush_done[s]),
      .notice_valid(notice_valid[s]),
      .notice_ready(notice_ready[s]),
      .notice_data(notice_data[s]),
      .ecc_notice_valid(ecc_notice_valid[s]),
      .ecc_notice_ready(ecc_notice_ready[s]),
      .ecc_notice_bucket(ecc_notice_bucket[s]),
      .inject_request(inject_request[s]),
      .inject_grant(inject_grant[s]),
      .inject_mode(inject_mode),
      .events(events[s]),
      .cleared(cleared[s])
    );
  end

  // ------------------------------------------------------------------
  // Host streams, notifications and counters
  // ------------------------------------------------------------------

  logic command_valid;
  logic command_ready;
  logic [63:0] command_data;
  logic command_last;
  logic reply_message_valid;
  logic reply_message_ready;
  logic [MESSAGE_BITS-1:0] reply_message;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= &cleared;
    end
  end

  // Take commands only once the table is clear
  fdb_home_stream_in #(
    .WIDTH(65)
  ) u_host_cmd_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_rst_n(host_ready_rst_n),
    .test_mode(test_mode),
    .enable(table_ready),
    .in_valid(host_cmd_tvalid),
    .in_ready(host_cmd_tready),
    .in_data({host_cmd_tlast, host_cmd_tdata}),
    .out_valid(command_valid),
    .out_ready(command_ready),
    .out_data({command_last, command_data})
  );

  fdb_home_host u_host (
    .clk(clk),
    .rst_n(core_rst_n),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_data(command_data),
    .command_last(command_last),
    .aging_enable(aging_enable),
    .age_period_log2(age_period_log2),
    .step_hold(step_hold),
    .age_step(age_step),
    .age_tick(age_tick),
    .op_valid(host_valid),
    .op_kind(host_kind),
    .op_key_tag(host_key_tag),
    .op_bucket(host_bucket),
    .op_port(host_port),
    .op_accept(host_accept),
    .reply_valid(reply_valid),
    .reply_retry(reply_retry),
    .reply_status(reply_status),
    .reply_port(reply_port),
    .reply_static(reply_static),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .message_valid(reply_message_valid),
    .message_ready(reply_message_ready),
    .message(reply_message)
  );

  fdb_home_notify_queue u_notify_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .notice_valid(notice_valid),
    .notice_ready(notice_ready),
    .notice_data(notice_data),
    .ecc_valid(ecc_notice_valid),
    .ecc_ready(ecc_notice_ready),
    .ecc_bucket(ecc_notice_bucket),
    .reply_valid(reply_message_valid),
    .reply_ready(reply_message_ready),
    .reply(reply_message),
    .host_ntf_tvalid(host_ntf_tvalid),
    .host_ntf_tready(host_ntf_tready),
    .host_ntf_tdata(host_ntf_tdata),
    .host_ntf_tlast(host_ntf_tlast)
  );

  fdb_home_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .events(events),
    .counters(counters)
  );

endmodule
