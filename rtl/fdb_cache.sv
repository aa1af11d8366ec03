// Havre-FDB pipe cache partition

module fdb_cache
  import fdb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CACHE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CACHE_SCAN_CHAINS-1:0] scan_out,

  // Pipe request
  input  logic [1:0]                   pipe_req_valid,
  output logic                         pipe_req_ready,
  input  logic [2*VLAN_BITS-1:0]       pipe_req_vlan,
  input  logic [2*MAC_BITS-1:0]        pipe_req_da,
  input  logic [2*MAC_BITS-1:0]        pipe_req_sa,
  input  logic [2*PORT_BITS-1:0]       pipe_req_port,

  // Pipe result
  output logic [1:0]                   pipe_rsp_valid,
  input  logic                         pipe_rsp_ready,
  output logic [2*PORT_BITS-1:0]       pipe_rsp_port,
  output logic [1:0]                   pipe_rsp_hit,
  output logic [1:0]                   pipe_rsp_src_known,
  output logic [1:0]                   pipe_rsp_moved,

  // Request to the home partition
  output logic                         req_valid,
  input  logic                         req_ready,
  output logic [REQ_BITS-1:0]          req_data,

  // Fill from the home partition
  input  logic                         fill_valid,
  input  logic [FILL_BITS-1:0]         fill_data,

  // Invalidation from the home partition
  input  logic                         inv_valid,
  output logic                         inv_ready,
  input  logic [INV_BITS-1:0]          inv_data,

  // Configuration ring
  input  logic                         ring_in_valid,
  output logic                         ring_in_ready,
  input  logic [7:0]                   ring_in_data,
  output logic                         ring_out_valid,
  input  logic                         ring_out_ready,
  output logic [7:0]                   ring_out_data
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_LOOKUP = 2'd1;
  localparam logic [1:0] OWNER_INV = 2'd2;
  localparam logic [1:0] OWNER_INSTALL = 2'd3;
  localparam int QUEUE_BEATS = 32;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Synchronize the resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  fdb_reset_sync u_reset_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Give each ready output a synchronizer of its own, so that its release
  // reaches the ready AND without the buffer tree of the core reset
  logic ready_rst_n;
  logic inv_ready_rst_n;

  fdb_reset_sync u_reset_ready (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (ready_rst_n)
  );

  fdb_reset_sync u_reset_inv_ready (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (inv_ready_rst_n)
  );

  fdb_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_sync_rst_n)
  );

  // Attach the ring node
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] config_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic config_loaded;
  logic config_commit;
  logic [63:0] counters;

  fdb_ring_node #(
    .NODE_TYPE    (NODE_CACHE),
    .CONFIG_REGS  (2),
    .CONFIG_RESET (16'h0003),
    .COUNTERS     (4)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .config_copy    (config_value),
    .config_loaded  (config_loaded),
    .config_commit  (config_commit),
    .counters       (counters)
  );

  logic install_enable;
  logic refresh_enable;
  logic inject_arm;

  assign install_enable = config_value[0];
  assign refresh_enable = config_value[1];
  assign inject_arm = config_commit && config_value[8];

  // Register the beat at the pipe pins. The valid bits are qualified after
  // the pins by the ready that was offered, so no logic sits before them.
  logic ready_q;
  logic ready_pin;
  logic ready_seen;
  logic accepted_beat;
  logic [1:0] input_valid;
  logic [1:0] beat_valid;
  logic [2*VLAN_BITS-1:0] input_vlan;
  logic [2*MAC_BITS-1:0] input_da;
  logic [2*MAC_BITS-1:0] input_sa;
  logic [2*PORT_BITS-1:0] input_port;

  assign pipe_req_ready = ready_pin && ready_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    input_valid <= pipe_req_valid;
    input_vlan <= pipe_req_vlan;
    input_da <= pipe_req_da;
    input_sa <= pipe_req_sa;
    input_port <= pipe_req_port;
  end

  assign beat_valid = input_valid & {2{ready_seen}};
  assign accepted_beat = |beat_valid;

  // Admit a beat only while the result queue has room for every beat in
  // flight. Accepts and pops are both counted a cycle late, from flops, so
  // neither port's late valid or ready reaches the count. A beat that may be
  // accepted at the coming edge is counted as taken.
  logic [5:0] beats_held;
  logic [5:0] beats_next;
  logic pop;
  logic popped;
  logic inv_block;

  assign beats_next = beats_held + 6'(accepted_beat) - 6'(popped);

  // Admit a beat only while the side queue has room for two moves or
  // refreshes from it and from every beat ahead of it that has not yet
  // pushed its own, so that no move or refresh is ever lost. A beat pushes
  // seven cycles after it is accepted.
  logic [1:0] side_valid;
  req_msg_t side_msg [2];
  logic [5:0] side_count;
  logic [6:2] beat_stage;
  logic [5:0] side_claimed;
  logic side_room;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_stage <= '0;
    end else begin
      beat_stage <= {beat_stage[5:2], accepted_beat};
    end
  end

  always_comb begin
    side_claimed = side_count + 6'(side_valid[0]) + 6'(side_valid[1]) + 6'd2 * 6'(ready_q) + 6'd2 * 6'(accepted_beat);
    for (int stage = 2; stage <= 6; stage++) begin
      side_claimed = side_claimed + 6'd2 * 6'(beat_stage[stage]);
    end
  end

  assign side_room = side_claimed + 6'd2 <= 6'(SIDE_QUEUE_DEPTH);

  // Keep a copy of ready for the pin alone
  logic ready_next;

  assign ready_next = config_loaded && !inv_block && beats_next + 6'(ready_q) < 6'(QUEUE_BEATS) && side_room;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beats_held <= 6'd0;
      popped <= 1'b0;
      ready_q <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      beats_held <= beats_next;
      popped <= pop;
      ready_q <= ready_next;
      ready_pin <= ready_next;
    end
  end

  // Form the keys of packet 0 DA and SA, then packet 1 DA and SA
  logic [3:0] lookup_valid;
  logic [KEY_BITS-1:0] lookup_key [4];

  assign lookup_valid = {beat_valid[1], beat_valid[1], beat_valid[0], beat_valid[0]};
  assign lookup_key[0] = {input_vlan[VLAN_BITS-1:0], input_da[MAC_BITS-1:0]};
  assign lookup_key[1] = {input_vlan[VLAN_BITS-1:0], input_sa[MAC_BITS-1:0]};
  assign lookup_key[2] = {input_vlan[2*VLAN_BITS-1:VLAN_BITS], input_da[2*MAC_BITS-1:MAC_BITS]};
  assign lookup_key[3] = {input_vlan[2*VLAN_BITS-1:VLAN_BITS], input_sa[2*MAC_BITS-1:MAC_BITS]};

  // Carry the ingress ports to stage 5
  logic [PORT_BITS-1:0] inport_stage [3][2];

  always_ff @(posedge clk) begin
    inport_stage[0][0] <= input_port[PORT_BITS-1:0];
    inport_stage[0][1] <= input_port[2*PORT_BITS-1:PORT_BITS];
    for (int stage = 1; stage < 3; stage++) begin
      inport_stage[stage] <= inport_stage[stage-1];
    end
  end

  // Compare the keys of each beat with each other and with the beat ahead
  // here, where they are registered, so that stage 5 only reads the results
  logic [KEY_BITS-1:0] stage_key [4];
  logic [3:0] same_key [3][4];
  logic same_port [3];
  logic [3:0] previous_key [3][4];
  logic [1:0] previous_port [3][2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        same_key[0][lane][other] <= other != lane && lookup_key[lane] == lookup_key[other];
        previous_key[0][lane][other] <= lookup_key[lane] == stage_key[other];
      end
    end
    same_port[0] <= input_port[PORT_BITS-1:0] == input_port[2*PORT_BITS-1:PORT_BITS];
    for (int packet = 0; packet < 2; packet++) begin
      for (int other = 0; other < 2; other++) begin
        previous_port[0][packet][other] <= input_port[packet*PORT_BITS +: PORT_BITS] == inport_stage[0][other];
      end
    end
    for (int stage = 1; stage < 3; stage++) begin
      same_key[stage] <= same_key[stage-1];
      same_port[stage] <= same_port[stage-1];
      previous_key[stage] <= previous_key[stage-1];
      previous_port[stage] <= previous_port[stage-1];
    end
  end

  // Accept invalidations
  inv_msg_t inv_msg;
  logic inv_ready_pin;
  logic inv_accepted;
  logic inv_match_valid;
  logic inv_match_by_set;
  logic [KEY_BITS-1:0] inv_match_key;
  logic [CACHE_SET_BITS-1:0] inv_match_set;
  logic inv_steal;
  logic install_wait;
  logic inv_clear;
  logic [7:0] inv_clear_ways;
  logic hold;
  logic convert;
  logic [7:0] convert_ways;
  logic age_tick;
  logic [7:0] compare_match [4];
  logic [7:0] compare_bad [4];

  assign inv_msg = inv_msg_t'(inv_data);
  assign inv_ready = inv_ready_pin && inv_ready_rst_n;

  fdb_cache_inval u_inval (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .inv_valid     (inv_valid),
    .inv_data      (inv_msg),
    .inv_ready_pin (inv_ready_pin),
    .accept_block  (inv_block),
    .accepted      (inv_accepted),
    .match_valid   (inv_match_valid),
    .match_by_set  (inv_match_by_set),
    .match_key     (inv_match_key),
    .match_set     (inv_match_set),
    .install_wait  (install_wait),
    .steal         (inv_steal),
    .compare_match (compare_match[0]),
    .compare_bad   (compare_bad[0]),
    .clear         (inv_clear),
    .clear_ways    (inv_clear_ways),
    .hold          (hold),
    .convert       (convert),
    .convert_ways  (convert_ways),
    .age_tick      (age_tick)
  );

  // Idle lane slots go to the invalidation read, then to installs
  logic [3:0] slot_free;
  logic [3:0] slot_take;
  logic [1:0] slot_half;
  logic slot_write;
  logic [255:0] write_data;
  logic [CACHE_SET_BITS-1:0] install_table_set;

  assign slot_free = ~lookup_valid & ~{3'b000, inv_steal};

  logic [1:0] steal_owner [4];
  logic [KEY_BITS-1:0] steal_key [4];
  logic [CACHE_SET_BITS-1:0] steal_set [4];
  logic [1:0] steal_half [4];
  logic [3:0] steal_write;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      steal_owner[lane] = OWNER_NONE;
      steal_key[lane] = inv_match_key;
      steal_set[lane] = install_table_set;
      steal_half[lane] = 2'b00;
      steal_write[lane] = 1'b0;
      if (lane == 0 && inv_steal) begin
        steal_owner[lane] = OWNER_INV;
        steal_set[lane] = inv_match_set;
        steal_half[lane] = 2'b11;
      end else if (slot_take[lane]) begin
        steal_owner[lane] = slot_write ? OWNER_NONE : OWNER_INSTALL;
        steal_half[lane] = slot_half;
        steal_write[lane] = slot_write;
      end
    end
  end

  // Look up in four lanes
  logic [1:0] read_owner [4];
  logic [CACHE_SET_BITS-1:0] read_set [4];
  logic [1:0] compare_owner [4];
  logic [CACHE_SET_BITS-1:0] compare_set [4];
  logic [511:0] compare_data [4];
  logic [7:0] valid_row [4];
  logic [7:0] seen_row [4];
  logic [3:0] result_valid;
  logic [KEY_BITS-1:0] result_key [4];
  logic [CACHE_SET_BITS-1:0] result_set [4];
  logic [3:0] result_hit;
  logic [2:0] result_way [4];
  logic [PORT_BITS-1:0] result_port [4];
  logic [3:0] result_static;
  logic [3:0] result_seen;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fdb_cache_lane u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .lookup_valid     (lookup_valid[lane]),
      .lookup_key       (lookup_key[lane]),
      .steal_owner      (steal_owner[lane]),
      .steal_key        (steal_key[lane]),
      .steal_set        (steal_set[lane]),
      .steal_half       (steal_half[lane]),
      .steal_write      (steal_write[lane]),
      .write_data       (write_data),
      .stage_key        (stage_key[lane]),
      .read_stage_owner (read_owner[lane]),
      .read_stage_set   (read_set[lane]),
      .compare_owner    (compare_owner[lane]),
      .compare_set      (compare_set[lane]),
      .valid_row        (valid_row[lane]),
      .seen_row         (seen_row[lane]),
      .compare_match    (compare_match[lane]),
      .compare_bad      (compare_bad[lane]),
      .compare_data     (compare_data[lane]),
      .result_valid     (result_valid[lane]),
      .result_key       (result_key[lane]),
      .result_set       (result_set[lane]),
      .result_hit       (result_hit[lane]),
      .result_way       (result_way[lane]),
      .result_port      (result_port[lane]),
      .result_static    (result_static[lane]),
      .result_seen      (result_seen[lane])
    );
  end

  // Keep valid, seen and victim state
  logic [3:0] compare_lookup;
  logic [3:0] parity_error;
  logic [1:0] seen_mark;
  logic [CACHE_SET_BITS-1:0] seen_set [2];
  logic [2:0] seen_way [2];
  logic [7:0] install_valid;
  logic [2:0] install_pointer;
  logic victim_clear;
  logic victim_fill;
  logic [2:0] victim_way;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      compare_lookup[lane] = compare_owner[lane] == OWNER_LOOKUP;
    end
  end

  fdb_cache_table u_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lane_lookup       (compare_lookup),
    .lane_set          (compare_set),
    .lane_bad          (compare_bad),
    .lane_valid        (valid_row),
    .lane_seen         (seen_row),
    .lane_parity_error (parity_error),
    .inv_clear         (inv_clear),
    .inv_set           (inv_match_set),
    .inv_ways          (inv_clear_ways),
    .age_tick          (age_tick),
    .seen_mark         (seen_mark),
    .seen_set          (seen_set),
    .seen_way          (seen_way),
    .install_set       (install_table_set),
    .install_valid     (install_valid),
    .install_pointer   (install_pointer),
    .install_clear     (victim_clear),
    .install_fill      (victim_fill),
    .install_way       (victim_way)
  );

  // Merge misses in the miss CAM
  fill_msg_t fill_msg;
  logic fill_held;
  logic write_valid;
  logic [1:0] write_packets;
  logic [PORT_BITS-1:0] write_inport [2];
  logic [1:0] write_mode [4];
  logic [MCAM_TAG_BITS-1:0] write_index [4];
  logic [3:0] write_learned;
  logic [3:0] write_moved;
  logic [KEY_BITS-1:0] write_key [4];
  logic [CACHE_SET_BITS-1:0] write_set [4];
  logic [2:0] write_way [4];
  logic [PORT_BITS-1:0] write_port [4];
  logic [3:0] lookup_miss;
  logic [7:0] named_stage;
  logic [7:0] named_queue;
  logic [3:0] head_request;
  logic [KEY_BITS-1:0] head_key [4];
  logic [3:0] head_source;
  logic [PORT_BITS-1:0] head_inport [4];
  logic [3:0] head_rearm;
  logic [MCAM_TAG_BITS-1:0] head_current [4];
  logic [MCAM_ENTRIES-1:0] entry_private;
  logic [3:0] head_grant;
  logic [MCAM_TAG_BITS-1:0] head_index [4];
  logic [3:0] head_release;
  logic [MCAM_TAG_BITS-1:0] head_release_index [4];
  logic [MCAM_ENTRIES-1:0] entry_pending;
  logic [MCAM_ENTRIES-1:0] entry_poison;
  logic [MCAM_ENTRIES-1:0] entry_found;
  logic [MCAM_ENTRIES-1:0] entry_moved;
  logic [MCAM_ENTRIES-1:0] entry_source;
  logic [PORT_BITS-1:0] entry_port [MCAM_ENTRIES];
  logic send_valid;
  req_msg_t send_msg;
  logic send_take;
  logic install_ready;
  logic [CACHE_TAG_BITS-1:0] install_tag;
  logic [CACHE_SET_BITS-1:0] install_set;
  logic [PORT_BITS-1:0] install_port;
  logic install_static;
  logic install_poisoned;
  logic install_begin;
  logic install_done;
  logic install_skip;
  logic answer_valid;
  logic [MCAM_TAG_BITS-1:0] answer_entry;
  logic answer_found;
  logic [PORT_BITS-1:0] answer_port;
  logic answer_moved;
  logic answer_source;
  logic [7:0] answer_count;

  // Capture fills at the pins. The fill network is reset with this
  // partition, so the valid needs no reset of its own.
  always_ff @(posedge clk) begin
    fill_held <= fill_valid;
    fill_msg <= fill_msg_t'(fill_data);
  end

  fdb_cache_mcam u_mcam (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .refresh_enable     (refresh_enable),
    .age_tick           (age_tick),
    .lane_valid         (result_valid),
    .lane_key           (result_key),
    .lane_set           (result_set),
    .lane_hit           (result_hit),
    .lane_way           (result_way),
    .lane_port          (result_port),
    .lane_static        (result_static),
    .lane_seen          (result_seen),
    .lane_inport        (inport_stage[2]),
    .same_key           (same_key[2]),
    .same_port          (same_port[2]),
    .previous_key       (previous_key[2]),
    .previous_port      (previous_port[2]),
    .write_valid        (write_valid),
    .write_packets      (write_packets),
    .write_inport       (write_inport),
    .write_mode         (write_mode),
    .write_index        (write_index),
    .write_learned      (write_learned),
    .write_moved        (write_moved),
    .write_key          (write_key),
    .write_set          (write_set),
    .write_way          (write_way),
    .write_port         (write_port),
    .lookup_miss        (lookup_miss),
    .named_set          (install_table_set),
    .named_ways         (named_stage),
    .convert            (convert),
    .convert_set        (inv_match_set),
    .convert_ways       (convert_ways),
    .side_valid         (side_valid),
    .side_msg           (side_msg),
    .seen_mark          (seen_mark),
    .seen_set           (seen_set),
    .seen_way           (seen_way),
    .head_request       (head_request),
    .head_key           (head_key),
    .head_source        (head_source),
    .head_inport        (head_inport),
    .head_rearm         (head_rearm),
    .head_current       (head_current),
    .head_grant         (head_grant),
    .head_index         (head_index),
    .head_release       (head_release),
    .head_release_index (head_release_index),
    .entry_pending      (entry_pending),
    .entry_poison       (entry_poison),
    .entry_found        (entry_found),
    .entry_moved        (entry_moved),
    .entry_source       (entry_source),
    .entry_private      (entry_private),
    .entry_port         (entry_port),
    .fill_valid         (fill_held),
    .fill_msg           (fill_msg),
    .answer_block       (hold),
    .answer_valid       (answer_valid),
    .answer_entry       (answer_entry),
    .answer_found       (answer_found),
    .answer_port        (answer_port),
    .answer_moved       (answer_moved),
    .answer_source      (answer_source),
    .answer_count       (answer_count),
    .inv_valid          (inv_match_valid),
    .inv_by_set         (inv_match_by_set),
    .inv_set            (inv_match_set),
    .send_valid         (send_valid),
    .send_msg           (send_msg),
    .send_take          (send_take),
    .install_enable     (install_enable),
    .install_ready      (install_ready),
    .install_tag        (install_tag),
    .install_set        (install_set),
    .install_port       (install_port),
    .install_static     (install_static),
    .install_poisoned   (install_poisoned),
    .install_begin      (install_begin),
    .install_done       (install_done),
    .install_skip       (install_skip)
  );

  // Queue results in order
  fdb_cache_queue u_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .write_valid        (write_valid),
    .write_packets      (write_packets),
    .write_inport       (write_inport),
    .write_mode         (write_mode),
    .write_index        (write_index),
    .write_learned      (write_learned),
    .write_moved        (write_moved),
    .write_key          (write_key),
    .write_set          (write_set),
    .write_way          (write_way),
    .write_port         (write_port),
    .named_set          (install_table_set),
    .named_ways         (named_queue),
    .hold               (hold),
    .convert            (convert),
    .convert_set        (inv_match_set),
    .convert_ways       (convert_ways),
    .head_request       (head_request),
    .head_key           (head_key),
    .head_source        (head_source),
    .head_inport        (head_inport),
    .head_rearm         (head_rearm),
    .head_current       (head_current),
    .head_grant         (head_grant),
    .head_index         (head_index),
    .head_release       (head_release),
    .head_release_index (head_release_index),
    .entry_pending      (entry_pending),
    .entry_poison       (entry_poison),
    .entry_found        (entry_found),
    .entry_moved        (entry_moved),
    .entry_source       (entry_source),
    .entry_private      (entry_private),
    .entry_port         (entry_port),
    .answer_valid       (answer_valid),
    .answer_entry       (answer_entry),
    .answer_found       (answer_found),
    .answer_port        (answer_port),
    .answer_moved       (answer_moved),
    .answer_source      (answer_source),
    .answer_count       (answer_count),
    .pop                (pop),
    .rsp_valid          (pipe_rsp_valid),
    .rsp_ready          (pipe_rsp_ready),
    .rsp_port           (pipe_rsp_port),
    .rsp_hit            (pipe_rsp_hit),
    .rsp_src_known      (pipe_rsp_src_known),
    .rsp_moved          (pipe_rsp_moved)
  );

  // Install filled entries
  logic installed;

  fdb_cache_install u_install (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .inject_arm     (inject_arm),
    .fill_wait      (install_wait),
    .entry_ready    (install_ready),
    .entry_tag      (install_tag),
    .entry_set      (install_set),
    .entry_port     (install_port),
    .entry_static   (install_static),
    .entry_poisoned (install_poisoned),
    .entry_begin    (install_begin),
    .entry_done     (install_done),
    .entry_skip     (install_skip),
    .named_set      (install_table_set),
    .named_queue    (named_queue),
    .named_stage    (named_stage),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_set     (result_set),
    .result_way     (result_way),
    .read_owner     (read_owner),
    .read_set       (read_set),
    .compare_owner  (compare_owner),
    .compare_set    (compare_set),
    .compare_data   (compare_data),
    .set_valid      (install_valid),
    .set_pointer    (install_pointer),
    .victim_clear   (victim_clear),
    .victim_fill    (victim_fill),
    .victim_way     (victim_way),
    .slot_free      (slot_free),
    .slot_take      (slot_take),
    .slot_half      (slot_half),
    .slot_write     (slot_write),
    .write_data     (write_data),
    .installed      (installed)
  );

  // Issue requests
  req_msg_t req_msg;

  fdb_cache_issue u_issue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .send_valid (send_valid),
    .send_msg   (send_msg),
    .send_take  (send_take),
    .side_valid (side_valid),
    .side_msg   (side_msg),
    .side_count (side_count),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_msg)
  );

  assign req_data = req_msg;

  // Status counters. Each lane's miss and parity bit is registered before
  // the lanes are summed, because the parity bits come late from stage 4.
  logic [3:0] miss_seen;
  logic [3:0] parity_seen;
  logic [2:0] miss_count;
  logic [2:0] parity_count;
  logic inv_counted;
  logic install_counted;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      miss_seen <= 4'b0000;
      parity_seen <= 4'b0000;
      miss_count <= 3'd0;
      parity_count <= 3'd0;
      inv_counted <= 1'b0;
      install_counted <= 1'b0;
    end else begin
      miss_seen <= lookup_miss;
      parity_seen <= parity_error;
      miss_count <= 3'(miss_seen[0]) + 3'(miss_seen[1]) + 3'(miss_seen[2]) + 3'(miss_seen[3]);
      parity_count <= 3'(parity_seen[0]) + 3'(parity_seen[1]) + 3'(parity_seen[2]) + 3'(parity_seen[3]);
      inv_counted <= inv_accepted;
      install_counted <= installed;
    end
  end

  fdb_cache_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .misses        (miss_count),
    .parity_errors (parity_count),
    .invalidation  (inv_counted),
    .install       (install_counted),
    .counters      (counters)
  );

endmodule
