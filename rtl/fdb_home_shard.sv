// Home shard pipeline

module fdb_home_shard
  import fdb_pkg::*;
  import fdb_home_pkg::*;
#(
  parameter logic [1:0] SHARD = 2'd0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic req_valid,
  output logic req_ready,
  input  home_req_t req_data,

  output logic fill_valid,
  input  logic fill_ready,
  output home_fill_t fill_data,

  output logic inv_valid,
  input  logic inv_ready,
  output home_inv_t inv_data,

  input  logic config_loaded,
  input  logic learn_enable,
  input  logic aging_enable,
  input  logic move_enable,
  input  logic [2:0] age_limit,
  input  logic age_step,
  input  logic age_tick,
  output logic step_hold,

  input  logic host_valid,
  input  op_kind_t host_kind,
  input  logic [HOME_TAG_BITS-1:0] host_key_tag,
  input  logic [BUCKET_BITS-1:0] host_bucket,
  input  logic [PORT_BITS-1:0] host_port,
  output logic host_accept,
  output logic reply_valid,
  output logic reply_retry,
  output logic [3:0] reply_status,
  output logic [PORT_BITS-1:0] reply_port,
  output logic reply_static,
  input  logic flush_start,
  output logic flush_done,

  output logic notice_valid,
  input  logic notice_ready,
  output notice_t notice_data,
  output logic ecc_notice_valid,
  input  logic ecc_notice_ready,
  output logic [BUCKET_BITS-1:0] ecc_notice_bucket,

  output logic inject_request,
  input  logic inject_grant,
  input  logic [1:0] inject_mode,

  output events_t events,
  output logic cleared
);

  localparam int BANKS = 2;
  localparam int REQUEST_DEPTH = 4;
  localparam int FILL_DEPTH = 8;
  localparam int INV_DEPTH = 8;
  localparam int NOTICE_DEPTH = 8;
  localparam int AGE_OUT_RESERVE = 2;
  localparam int SHARE_ENTRIES = 6;
  localparam int DATA_ENTRIES = 4;

  // ------------------------------------------------------------------
  // Table clear after reset
  // ------------------------------------------------------------------

  logic clear_active;
  logic [ADDRESS_BITS-1:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
      cleared <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == '1) begin
        clear_active <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Request port and bank queues
  // ------------------------------------------------------------------

  logic in_valid;
  home_req_t in_request;
  logic [BUCKET_BITS-1:0] in_bucket;
  logic [BANKS-1:0] queue_push;
  logic [BANKS-1:0] queue_pop;
  logic [BANKS-1:0] queue_empty;
  op_t queue_head [BANKS];
  logic [2:0] queue_count [BANKS];
  logic [2:0] queue_count_next [BANKS];

  // Capture the request pins as they are, and count the beat only if ready
  // was offered at that edge
  logic req_captured;
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      req_ready <= cleared && config_loaded
          && queue_count_next[0] <= 3'(REQUEST_DEPTH - 2)
          && queue_count_next[1] <= 3'(REQUEST_DEPTH - 2);
      ready_seen <= req_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_captured <= req_valid;
    in_request <= req_data;
  end

  assign in_valid = req_captured & ready_seen;

  // Hash to the bucket and queue by bank. A queue holds the request with its
  // bucket in place of the key's low bits.
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] cache;
    logic [HOME_TAG_BITS-1:0] key_tag;
    logic [PORT_BITS-1:0] port;
    logic [MCAM_TAG_BITS-1:0] tag;
    logic [BUCKET_BITS-1:0] bucket;
  } queued_t;

  queued_t in_queued;

  assign in_bucket = BUCKET_BITS'(key_index(in_request.msg.key) >> 2);
  assign in_queued = '{
    kind: in_request.msg.kind,
    cache: in_request.cache,
    key_tag: in_request.msg.key[KEY_BITS-1:INDEX_BITS],
    port: in_request.msg.port,
    tag: in_request.msg.tag,
    bucket: in_bucket
  };

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    queued_t head;

    assign queue_push[b] = in_valid & (in_bucket[BUCKET_BITS-1] == 1'(b));
    assign queue_count_next[b] = queue_count[b] + 3'(queue_push[b]) - 3'(queue_pop[b]);

    fdb_home_fifo #(
      .WIDTH($bits(queued_t)),
      .DEPTH(REQUEST_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(queue_push[b]),
      .push_data(in_queued),
      .pop(queue_pop[b]),
      .head(head),
      .empty(queue_empty[b]),
      .count(queue_count[b])
    );

    assign queue_head[b] = '{
      kind: {2'b00, head.kind},
      cache: head.cache,
      key_tag: head.key_tag,
      port: head.port,
      tag: head.tag,
      bucket: head.bucket
    };
  end

  // ------------------------------------------------------------------
  // Pipeline registers
  // ------------------------------------------------------------------

  logic p2_valid;
  logic p3_valid;
  logic p4_valid;
  logic p5_valid;
  logic p6_valid;
  op_t p2_op;
  op_t p3_op;
  op_t p4_op;
  op_t p5_op;
  op_kind_t p6_kind;
  logic [HOME_TAG_BITS-1:0] p6_key_tag;
  logic [PORT_BITS-1:0] p6_port;
  logic [BUCKET_BITS-1:0] p6_bucket;

  // H4 inputs: the bank-muxed macro words
  logic [WORDS-1:0][CODE_BITS-1:0] p4_words;
  logic [SHARE_WORD_BITS-1:0] p4_share;

  // H5 inputs: the newest bucket image known at H4
  bucket_t p5_image;
  logic [WORDS-1:0] p5_word_error;
  logic [WORDS-1:0] p5_word_corrected;
  logic [WAYS-1:0] p5_share_error;

  // H6 inputs: the bucket, the decided changes and what the operation sends
  entry_t [1:0] p6_pair;
  logic [1:0] p6_pair_clear;
  logic [1:0] p6_pair_write;
  logic p6_new_static;
  share_t [WAYS-1:0] p6_new_shares;
  logic p6_share_write;
  logic p6_data_write;
  logic [1:0] p6_data_word;
  logic p6_fill_valid;
  home_fill_t p6_fill;
  logic p6_inv_valid;
  logic [CACHES-1:0] p6_inv_sharers;
  logic [1:0] p6_inv_kind;
  logic p6_notice_valid;
  logic [3:0] p6_notice_kind;
  logic [PORT_BITS-1:0] p6_notice_old_port;
  logic p6_ecc_valid;
  logic [CACHES-1:0] p6_ecc_sharers;
  logic p6_reply_valid;
  logic p6_reply_retry;
  logic [3:0] p6_reply_status;
  logic [PORT_BITS-1:0] p6_reply_port;
  logic p6_reply_static;
  events_t p6_events;
  logic p6_sweep_done;
  logic p6_sweep_more;
  logic p6_entry_write;
  logic p6_flush_refused;
  logic p6_removed;
  logic p6_removed_high;

  // ------------------------------------------------------------------
  // H1: admission and arbitration
  // ------------------------------------------------------------------

  logic [2:0] share_writers [BANKS];
  logic [2:0] data_writers [BANKS];
  logic [3:0] inv_users;
  logic [3:0] fill_users;
  logic [2:0] share_free [BANKS];
  logic [2:0] data_free [BANKS];
  logic [3:0] inv_free;
  logic [3:0] fill_free;
  logic [BANKS-1:0] share_ok;
  logic [BANKS-1:0] data_ok;
  logic [2:0] data_claims [BANKS];
  logic [3:0] inv_claims;
  logic inv_ok;
  logic fill_ok;
  logic notice_full;

  logic sweep_valid;
  op_kind_t sweep_kind;
  logic [BUCKET_BITS-1:0] sweep_bucket;
  logic [2:0] sweep_way;
  logic sweep_issue;
  logic sweep_behind;
  op_t sweep_op;
  op_t host_op;
  logic host_ok;
  logic sweep_ok;
  logic [BANKS-1:0] queue_ok;
  logic last_bank;
  logic select_valid;
  op_t select_op;

  // Count reservations held by operations in H2 to H6, adding the one that
  // enters H2 and dropping the one that leaves H6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        share_writers[b] <= '0;
        data_writers[b] <= '0;
      end
      inv_users <= '0;
      fill_users <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic enter;
        logic leave;
        enter = select_valid && select_op.bucket[BUCKET_BITS-1] == 1'(b);
        leave = p6_valid && p6_bucket[BUCKET_BITS-1] == 1'(b);
        share_writers[b] <= share_writers[b] + 3'(enter && op_reads_table(select_op.kind))
            - 3'(leave && op_reads_table(p6_kind));
        data_writers[b] <= data_writers[b] + 3'(enter && op_reserves_data(select_op.kind))
            - 3'(leave && op_reserves_data(p6_kind));
      end
      inv_users <= inv_users + 4'(select_valid && op_invalidates(select_op.kind))
          - 4'(p6_valid && op_invalidates(p6_kind));
      fill_users <= fill_users + 4'(select_valid && op_fills(select_op.kind))
          - 4'(p6_valid && op_fills(p6_kind));
    end
  end

  // Count the users without a reservation as well: a lookup or refresh in H5
  // or writing in H6 may repair a word, and a source lookup in H5 or pushing
  // in H6 may move. Each of them judged its room before this cycle's choice.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      data_claims[b] = data_writers[b]
          + 3'(p6_valid && p6_data_write && !op_reserves_data(p6_kind) && p6_bucket[BUCKET_BITS-1] == 1'(b))
          + 3'(p5_valid && op_reads_table(p5_op.kind) && !op_reserves_data(p5_op.kind)
               && p5_op.bucket[BUCKET_BITS-1] == 1'(b));
    end
    inv_claims = inv_users
        + 4'(p6_valid && p6_kind == OP_SOURCE && p6_inv_valid)
        + 4'(p5_valid && p5_op.kind == OP_SOURCE);
  end

  // Decide room one cycle ahead. The operation now in H6 and the one now
  // selected are both still counted, which can only refuse, never overfill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_ok <= '0;
      data_ok <= '0;
      inv_ok <= 1'b0;
      fill_ok <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic selected;
        selected = select_valid && select_op.bucket[BUCKET_BITS-1] == 1'(b);
        share_ok[b] <= share_free[b] > share_writers[b] + 3'(selected && op_reads_table(select_op.kind));
        data_ok[b] <= data_free[b] > data_claims[b] + 3'(selected && op_reserves_data(select_op.kind));
      end
      inv_ok <= 4'(inv_free) > inv_claims + 4'(select_valid && op_invalidates(select_op.kind));
      fill_ok <= fill_free > fill_users + 4'(select_valid && op_fills(select_op.kind));
    end
  end

  // Space one cycle between two operations on a bucket, so that H5 never
  // needs the result of the operation in H6
  function automatic logic admissible(input op_kind_t kind, input logic [BUCKET_BITS-1:0] bucket,
                                      input logic [BANKS-1:0] share_room, input logic [BANKS-1:0] data_room,
                                      input logic inv_room, input logic fill_room, input logic h2_busy,
                                      input logic [BUCKET_BITS-1:0] h2_bucket);
    return (!op_reads_table(kind) || (share_room[bucket[BUCKET_BITS-1]] && !(h2_busy && bucket == h2_bucket)))
        && (!op_reserves_data(kind) || data_room[bucket[BUCKET_BITS-1]])
        && (!op_invalidates(kind) || inv_room)
        && (!op_fills(kind) || fill_room);
  endfunction

  logic h2_busy;

  assign h2_busy = p2_valid && op_reads_table(p2_op.kind);

  assign host_op = '{
    kind: host_kind,
    cache: 2'd0,
    key_tag: host_key_tag,
    port: host_port,
    tag: '0,
    bucket: host_bucket
  };

  assign sweep_op = '{
    kind: sweep_kind,
    cache: 2'd0,
    key_tag: '0,
    port: '0,
    tag: MCAM_TAG_BITS'(sweep_way),
    bucket: sweep_bucket
  };

  assign host_ok = host_valid && !clear_active
      && admissible(host_kind, host_bucket, share_ok, data_ok, inv_ok, fill_ok, h2_busy, p2_op.bucket);
  assign sweep_ok = sweep_valid && !clear_active
      && admissible(sweep_kind, sweep_bucket, share_ok, data_ok, inv_ok, fill_ok, h2_busy, p2_op.bucket)
      && !((sweep_kind == OP_AGE || sweep_kind == OP_EXPIRE) && notice_full);
  for (genvar b = 0; b < BANKS; b++) begin : g_queue_ok
    assign queue_ok[b] = !queue_empty[b]
        && admissible(queue_head[b].kind, queue_head[b].bucket, share_ok, data_ok, inv_ok, fill_ok, h2_busy, p2_op.bucket);
  end

  // Host work first. Sweep work and requests take turns when both wait, so
  // that neither a flush nor full-rate traffic holds the other off.
  logic sweep_turn;
  logic request_ok;

  assign request_ok = |queue_ok;

  always_comb begin
    host_accept = 1'b0;
    sweep_issue = 1'b0;
    queue_pop = '0;
    select_valid = 1'b1;
    select_op = host_op;
    if (host_ok) begin
      host_accept = 1'b1;
    end else if (sweep_ok && (sweep_turn || sweep_behind || !request_ok)) begin
      sweep_issue = 1'b1;
      select_op = sweep_op;
    end else if (queue_ok[0] && (!queue_ok[1] || last_bank)) begin
      queue_pop[0] = 1'b1;
      select_op = queue_head[0];
    end else if (queue_ok[1]) begin
      queue_pop[1] = 1'b1;
      select_op = queue_head[1];
    end else begin
      select_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 1'b0;
      sweep_turn <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= select_valid;
      if (sweep_issue) begin
        sweep_turn <= 1'b0;
      end else if (sweep_ok) begin
        sweep_turn <= 1'b1;
      end
      if (select_valid && op_reads_table(select_op.kind)) begin
        last_bank <= select_op.bucket[BUCKET_BITS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    p2_op <= select_op;
  end

  fdb_home_sweep #(
    .SHARD(SHARD)
  ) u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .aging_enable(aging_enable),
    .age_step(age_step),
    .age_tick(age_tick),
    .step_hold(step_hold),
    .behind(sweep_behind),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .flush_credit(flush_credit),
    .flush_step_done(p6_valid && p6_kind == OP_FLUSH),
    .flush_step_refused(p6_valid && p6_flush_refused),
    .op_valid(sweep_valid),
    .op_kind(sweep_kind),
    .op_bucket(sweep_bucket),
    .op_way(sweep_way),
    .op_issue(sweep_issue),
    .done_valid(p6_valid & p6_sweep_done),
    .done_more(p6_sweep_more),
    .done_bucket(p6_bucket),
    .set_inv_done(p6_valid && p6_kind == OP_SET_INV && p6_bucket[3:0] == 4'hf)
  );

  // Let a flush send one invalidation per FLUSH_GAP cycles, so that the
  // caches can take a move's invalidation soon after it in the interface's
  // window, although each takes only one in six cycles. A set invalidation
  // takes the credit when H1 admits it, and a flushed way when it pushes in
  // H6, so that the way in H5 in that cycle already finds none.
  localparam int FLUSH_GAP = 32;

  logic flush_credit;
  logic flush_take;
  logic flush_push;
  logic flush_room;
  logic [4:0] flush_gap;

  assign flush_push = p6_valid && p6_kind == OP_FLUSH && p6_inv_valid;
  assign flush_take = (sweep_issue && sweep_kind == OP_SET_INV) || flush_push;
  assign flush_room = flush_credit && !flush_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_credit <= 1'b1;
      flush_gap <= '0;
    end else if (flush_take) begin
      flush_credit <= 1'b0;
      flush_gap <= 5'(FLUSH_GAP - 1);
    end else if (flush_gap != '0) begin
      flush_gap <= flush_gap - 5'd1;
    end else begin
      flush_credit <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // H2: macro address, H3: read and bank mux
  // ------------------------------------------------------------------

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] share_drain_valid;
  logic [ADDRESS_BITS-1:0] share_drain_address [BANKS];
  logic [SHARE_WORD_BITS-1:0] share_drain_data [BANKS];
  logic [BANKS-1:0] data_drain_valid;
  logic [ADDRESS_BITS-1:0] data_drain_address [BANKS];
  logic [1:0] data_drain_word [BANKS];
  logic [CODE_BITS-1:0] data_drain_code [BANKS];
  logic [WORDS-1:0][CODE_BITS-1:0] read_words [BANKS];
  logic [SHARE_WORD_BITS-1:0] read_share [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ADDRESS_BITS-1:0] data_address;
    logic [ADDRESS_BITS-1:0] share_address;
    logic [WORDS-1:0] data_enable;
    logic share_enable;
    logic [CODE_BITS-1:0] data_write_code;
    logic [SHARE_WORD_BITS-1:0] share_write_data;

    assign bank_read[b] = p2_valid && op_reads_table(p2_op.kind) && p2_op.bucket[BUCKET_BITS-1] == 1'(b);
    assign bank_busy[b] = bank_read[b] | clear_active;

    // Read for H2, else clear or drain the write buffer
    always_comb begin
      if (bank_read[b]) begin
        data_address = p2_op.bucket[ADDRESS_BITS-1:0];
        share_address = p2_op.bucket[ADDRESS_BITS-1:0];
        data_enable = '1;
        share_enable = 1'b1;
      end else if (clear_active) begin
        data_address = clear_address;
        share_address = clear_address;
        data_enable = '1;
        share_enable = 1'b1;
      end else begin
        data_address = data_drain_address[b];
        share_address = share_drain_address[b];
        data_enable = data_drain_valid[b] ? WORDS'(1) << data_drain_word[b] : '0;
        share_enable = share_drain_valid[b];
      end
    end

    // The buffer drains nothing while the table is cleared, so its drain
    // words are then zero and need no gating
    assign data_write_code = data_drain_code[b];
    assign share_write_data = share_drain_data[b];

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      fdb_sram_256x128 u_sram (
        .clk(clk),
        .enable(data_enable[w]),
        .write(!bank_read[b]),
        .address(data_address),
        .write_data(data_write_code),
        .read_data(read_words[b][w])
      );
    end

    fdb_sram_256x64 u_share_sram (
      .clk(clk),
      .enable(share_enable),
      .write(!bank_read[b]),
      .address(share_address),
      .write_data(share_write_data),
      .read_data(read_share[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_op <= p2_op;
  end

  // Capture the bank mux beside the macros
  logic p4_gated_clk;

  fdb_clock_gate u_p4_gate (
    .clk(clk),
    .enable(p3_valid && op_reads_table(p3_op.kind)),
    .test_mode(test_mode),
    .gated_clk(p4_gated_clk)
  );

  // Give each macro pair its own copy of the bank bit. The copies are equal
  // and must stay apart, each placed in the channel of the mux it drives.
  for (genvar w = 0; w < WORDS; w++) begin : g_column
    logic bank;
    logic [CODE_BITS-1:0] word;

    always_ff @(posedge clk) begin
      bank <= p2_op.bucket[BUCKET_BITS-1];
    end

    always_ff @(posedge p4_gated_clk) begin
      word <= bank ? read_words[1][w] : read_words[0][w];
    end

    assign p4_words[w] = word;
  end

  logic share_bank;

  always_ff @(posedge clk) begin
    share_bank <= p2_op.bucket[BUCKET_BITS-1];
  end

  always_ff @(posedge p4_gated_clk) begin
    p4_share <= share_bank ? read_share[1] : read_share[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_op <= p3_op;
  end

  // ------------------------------------------------------------------
  // H4: correction and forwarding of newer writes
  // ------------------------------------------------------------------

  logic [DATA_BITS-1:0] write_word;
  logic [DATA_BITS-1:0] read_data [WORDS];
  logic [WORDS-1:0] read_corrected;
  logic [WORDS-1:0] read_uncorrectable;
  logic [WAYS-1:0] read_share_error;
  logic [BANKS-1:0] forward_share_hit;
  logic [SHARE_WORD_BITS-1:0] forward_share [BANKS];
  logic [WORDS-1:0] forward_word_hit [BANKS];
  logic [WORDS-1:0][CODE_BITS-1:0] forward_words [BANKS];
  logic h4_from_p6;
  logic h4_bank;
  bucket_t h4_image;
  logic [WORDS-1:0] h4_word_error;
  logic [WORDS-1:0] h4_word_corrected;
  logic [WAYS-1:0] h4_share_error;

  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    fdb_home_secded_decode u_decode (
      .code(p4_words[w]),
      .data(read_data[w]),
      .corrected(read_corrected[w]),
      .uncorrectable(read_uncorrectable[w])
    );
  end

  // Check sharer and age parity
  for (genvar w = 0; w < WAYS; w++) begin : g_share
    assign read_share_error[w] = ^p4_share[8 * w +: 8];
  end

  assign h4_bank = p4_op.bucket[BUCKET_BITS-1];
  assign h4_from_p6 = p6_valid && op_reads_table(p6_kind) && p6_bucket == p4_op.bucket;

  // Take each word from H6 if H6 writes it, else the write buffer, else the
  // macro. The words that H6 leaves alone equal what the buffer or the macro
  // holds, because an operation writes one table word at most. The corrected
  // macro word enters last because it arrives last.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      logic from_p6;
      logic use_read;
      logic [DATA_BITS-1:0] newer;
      from_p6 = h4_from_p6 && p6_data_write && p6_data_word == 2'(w);
      use_read = !from_p6 && !forward_word_hit[0][w] && !forward_word_hit[1][w];
      newer = from_p6 ? write_word : forward_words[0][w][DATA_BITS-1:0] | forward_words[1][w][DATA_BITS-1:0];
      {h4_image.entries[2 * w + 1], h4_image.entries[2 * w]} = use_read ? read_data[w] : newer;
      h4_word_error[w] = use_read && read_uncorrectable[w];
      h4_word_corrected[w] = use_read && read_corrected[w];
    end
    for (int w = 0; w < WAYS; w++) begin
      logic use_read;
      use_read = !h4_from_p6 && forward_share_hit == '0;
      if (use_read) begin
        h4_image.shares[w] = p4_share[8 * w +: 7];
      end else if (h4_from_p6) begin
        h4_image.shares[w] = p6_new_shares[w];
      end else begin
        h4_image.shares[w] = forward_share[0][8 * w +: 7] | forward_share[1][8 * w +: 7];
      end
      h4_share_error[w] = use_read && read_share_error[w];
    end
  end

  logic p5_gated_clk;

  fdb_clock_gate u_p5_gate (
    .clk(clk),
    .enable(p4_valid),
    .test_mode(test_mode),
    .gated_clk(p5_gated_clk)
  );

  // Operations without a read carry no error flags
  always_ff @(posedge p5_gated_clk) begin
    p5_image <= h4_image;
    p5_word_error <= op_reads_table(p4_op.kind) ? h4_word_error : '0;
    p5_word_corrected <= op_reads_table(p4_op.kind) ? h4_word_corrected : '0;
    p5_share_error <= op_reads_table(p4_op.kind) ? h4_share_error : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    p5_op <= p4_op;
  end

  // ------------------------------------------------------------------
  // H5: compare, way select and decision
  // ------------------------------------------------------------------

  logic [3:0] notice_count;
  logic notice_room;
  logic age_out_room;

  logic [WAYS-1:0] h5_way_clear;
  logic [WAYS-1:0] h5_way_write;
  logic h5_new_static;
  share_t [WAYS-1:0] h5_new_shares;
  logic h5_data_write;
  logic [1:0] h5_data_word;
  logic h5_fill_valid;
  home_fill_t h5_fill;
  logic h5_inv_valid;
  logic [CACHES-1:0] h5_inv_sharers;
  logic [1:0] h5_inv_kind;
  logic h5_flush_refused;
  logic h5_notice_valid;
  logic [3:0] h5_notice_kind;
  logic [PORT_BITS-1:0] h5_notice_old_port;
  logic h5_ecc_valid;
  logic [CACHES-1:0] h5_ecc_sharers;
  logic h5_reply_valid;
  logic h5_reply_retry;
  logic [3:0] h5_reply_status;
  logic [PORT_BITS-1:0] h5_reply_port;
  logic h5_reply_static;
  events_t h5_events;
  logic h5_sweep_done;
  logic h5_sweep_more;
  logic h5_entry_write;
  logic h5_removed;
  logic [WAYS-1:0] h5_removed_way;

  // Keep the last entries of the notice queue for age-outs, so that learns and
  // moves, which may be dropped, never hold off an age-out, which is owed
  assign notice_room = 32'(notice_count) + 32'(p6_valid & p6_notice_valid) < NOTICE_DEPTH - AGE_OUT_RESERVE;
  assign age_out_room = 32'(notice_count) + 32'(p6_valid & p6_notice_valid) < NOTICE_DEPTH;
  assign notice_full = 32'(notice_count) >= NOTICE_DEPTH;

  // A lookup or refresh reserves no table word and a source lookup no
  // invalidation, so a repair or a move of theirs takes only spare room. The
  // room is judged a cycle ahead, counting the operations now in H5 and H6
  // and the one now selected as users. One entry more is kept free for the
  // operation that H1 may admit in the next cycle without counting this one.
  logic [BANKS-1:0] data_spare;
  logic source_inv_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_spare <= '0;
      source_inv_room <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic selected;
        selected = select_valid && op_reserves_data(select_op.kind) && select_op.bucket[BUCKET_BITS-1] == 1'(b);
        data_spare[b] <= data_free[b] > data_claims[b] + 3'(selected) + 3'd1;
      end
      source_inv_room <= 4'(inv_free) > inv_claims + 4'(select_valid && op_invalidates(select_op.kind)) + 4'd1;
    end
  end

  fdb_home_learn_age u_learn_age (
    .op(p5_op),
    .image(p5_image),
    .word_error(p5_word_error),
    .word_corrected(p5_word_corrected),
    .share_error(p5_share_error),
    .learn_enable(learn_enable),
    .move_enable(move_enable),
    .age_limit(age_limit),
    .notice_room(notice_room),
    .age_out_room(age_out_room),
    .source_inv_room(source_inv_room),
    .flush_room(flush_room),
    .data_room(op_reserves_data(p5_op.kind) || data_spare[p5_op.bucket[BUCKET_BITS-1]]),
    .way_clear(h5_way_clear),
    .way_write(h5_way_write),
    .new_static(h5_new_static),
    .new_shares(h5_new_shares),
    .data_write(h5_data_write),
    .data_word(h5_data_word),
    .fill_valid(h5_fill_valid),
    .fill(h5_fill),
    .inv_valid(h5_inv_valid),
    .inv_sharers(h5_inv_sharers),
    .inv_kind(h5_inv_kind),
    .flush_refused(h5_flush_refused),
    .notice_valid(h5_notice_valid),
    .notice_kind(h5_notice_kind),
    .notice_old_port(h5_notice_old_port),
    .ecc_valid(h5_ecc_valid),
    .ecc_sharers(h5_ecc_sharers),
    .reply_valid(h5_reply_valid),
    .reply_retry(h5_reply_retry),
    .reply_status(h5_reply_status),
    .reply_port(h5_reply_port),
    .reply_static(h5_reply_static),
    .events(h5_events),
    .sweep_done(h5_sweep_done),
    .sweep_more(h5_sweep_more),
    .entry_write(h5_entry_write),
    .removed(h5_removed),
    .removed_way(h5_removed_way)
  );

  logic p6_gated_clk;

  fdb_clock_gate u_p6_gate (
    .clk(clk),
    .enable(p5_valid),
    .test_mode(test_mode),
    .gated_clk(p6_gated_clk)
  );

  always_ff @(posedge p6_gated_clk) begin
    p6_pair <= p5_image.entries[2 * h5_data_word +: 2];
    p6_pair_clear <= h5_way_clear[2 * h5_data_word +: 2];
    p6_pair_write <= h5_way_write[2 * h5_data_word +: 2];
    p6_new_static <= h5_new_static;
    p6_new_shares <= h5_new_shares;
    // Skip a sharer word that does not change
    p6_share_write <= p5_share_error != '0 || h5_new_shares != p5_image.shares;
    p6_data_word <= h5_data_word;
    p6_fill <= h5_fill;
    p6_inv_sharers <= h5_inv_sharers;
    p6_inv_kind <= h5_inv_kind;
    p6_notice_kind <= h5_notice_kind;
    p6_notice_old_port <= h5_notice_old_port;
    p6_ecc_sharers <= h5_ecc_sharers;
    p6_reply_retry <= h5_reply_retry;
    p6_reply_status <= h5_reply_status;
    p6_reply_port <= h5_reply_port;
    p6_reply_static <= h5_reply_static;
    p6_events <= h5_events;
    p6_sweep_more <= h5_sweep_more;
    p6_removed <= h5_removed;
    p6_removed_high <= h5_removed_way[2 * h5_data_word + 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
      p6_data_write <= 1'b0;
      p6_fill_valid <= 1'b0;
      p6_inv_valid <= 1'b0;
      p6_notice_valid <= 1'b0;
      p6_ecc_valid <= 1'b0;
      p6_reply_valid <= 1'b0;
      p6_sweep_done <= 1'b0;
      p6_entry_write <= 1'b0;
      p6_flush_refused <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
      p6_data_write <= p5_valid & h5_data_write;
      p6_fill_valid <= p5_valid & h5_fill_valid;
      p6_inv_valid <= p5_valid & h5_inv_valid;
      p6_notice_valid <= p5_valid & h5_notice_valid;
      p6_ecc_valid <= p5_valid & h5_ecc_valid;
      p6_reply_valid <= p5_valid & h5_reply_valid;
      p6_sweep_done <= p5_valid & h5_sweep_done;
      p6_entry_write <= p5_valid & h5_entry_write;
      p6_flush_refused <= p5_valid & h5_flush_refused;
    end
  end

  always_ff @(posedge clk) begin
    p6_kind <= p5_op.kind;
    p6_key_tag <= p5_op.key_tag;
    p6_port <= p5_op.port;
    p6_bucket <= p5_op.bucket;
  end

  // ------------------------------------------------------------------
  // H6: apply, encode and write, fill, invalidate, notify
  // ------------------------------------------------------------------

  entry_t new_entry;
  logic [CODE_BITS-1:0] write_code;
  logic [SHARE_WORD_BITS-1:0] write_share;
  logic h6_bank;

  assign new_entry = '{
    valid: 1'b1,
    is_static: p6_new_static,
    spare: 1'b0,
    port: p6_port,
    tag: p6_key_tag
  };

  // Apply the decided changes to the two entries of the written word. An
  // operation changes no way outside the word that it writes.
  always_comb begin
    entry_t low;
    entry_t high;
    low = p6_pair_clear[0] ? '0 : p6_pair[0];
    high = p6_pair_clear[1] ? '0 : p6_pair[1];
    if (p6_pair_write[0]) begin
      low = new_entry;
    end
    if (p6_pair_write[1]) begin
      high = new_entry;
    end
    write_word = {high, low};
  end

  fdb_home_secded_encode u_encode (
    .data(write_word),
    .code(write_code)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_parity
    assign write_share[8 * w +: 8] = {^p6_new_shares[w], p6_new_shares[w]};
  end

  assign h6_bank = p6_bucket[BUCKET_BITS-1];
  assign inject_request = p6_entry_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic [1:0] hold_valid;
    logic [1:0][ADDRESS_BITS-1:0] hold_address;
    logic here;

    // Keep a bucket's newest words here while a read of it is in H3 or H4
    assign hold_valid[0] = p3_valid && op_reads_table(p3_op.kind) && p3_op.bucket[BUCKET_BITS-1] == 1'(b);
    assign hold_address[0] = p3_op.bucket[ADDRESS_BITS-1:0];
    assign hold_valid[1] = p4_valid && op_reads_table(p4_op.kind) && p4_op.bucket[BUCKET_BITS-1] == 1'(b);
    assign hold_address[1] = p4_op.bucket[ADDRESS_BITS-1:0];
    assign here = p6_valid && op_reads_table(p6_kind) && h6_bank == 1'(b);

    fdb_home_write_buffer #(
      .SHARE_ENTRIES(SHARE_ENTRIES),
      .DATA_ENTRIES(DATA_ENTRIES)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .deposit_address(p6_bucket[ADDRESS_BITS-1:0]),
      .deposit_share_valid(here && p6_share_write),
      .deposit_share(write_share),
      .deposit_data_valid(here && p6_data_write),
      .deposit_word(p6_data_word),
      .deposit_code(write_code),
      .deposit_inject(inject_grant ? inject_mode : 2'd0),
      .deposit_inject_half(p6_pair_write[1]),
      .hold_valid(hold_valid),
      .hold_address(hold_address),
      .busy(bank_busy[b]),
      .forward_valid(h4_bank == 1'(b)),
      .forward_address(p4_op.bucket[ADDRESS_BITS-1:0]),
      .forward_share_hit(forward_share_hit[b]),
      .forward_share(forward_share[b]),
      .forward_word_hit(forward_word_hit[b]),
      .forward_words(forward_words[b]),
      .share_drain_valid(share_drain_valid[b]),
      .share_drain_address(share_drain_address[b]),
      .share_drain_data(share_drain_data[b]),
      .data_drain_valid(data_drain_valid[b]),
      .data_drain_address(data_drain_address[b]),
      .data_drain_word(data_drain_word[b]),
      .data_drain_code(data_drain_code[b]),
      .share_free(share_free[b]),
      .data_free(data_free[b])
    );
  end

  // Build the key of a message from the removed entry's tag or the
  // operation's and the bucket, or else the cache set of a set invalidation
  notice_t notice_push;
  home_inv_t inv_push;

  always_comb begin
    logic [KEY_BITS-1:0] key;
    key = entry_key(p6_removed ? p6_pair[p6_removed_high].tag : p6_key_tag, p6_bucket, SHARD);
    notice_push = '{
      kind: p6_notice_kind,
      key: key,
      port: p6_removed ? p6_pair[p6_removed_high].port : p6_port,
      old_port: p6_notice_old_port
    };
    inv_push.sharers = p6_inv_sharers;
    inv_push.msg.kind = p6_inv_kind;
    case (p6_inv_kind)
      INV_SET: inv_push.msg.key = {{(KEY_BITS - CACHE_SET_BITS){1'b0}}, p6_bucket[3:0], SHARD};
      INV_AGE_TICK: inv_push.msg.key = '0;
      default: inv_push.msg.key = key;
    endcase
  end

  // Fill queue and its port register
  home_fill_t fill_head;
  logic fill_empty;
  logic fill_pop;
  logic [3:0] fill_count;
  logic fill_port_ready;

  fdb_home_fifo #(
    .WIDTH(HOME_FILL_BITS),
    .DEPTH(FILL_DEPTH)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(p6_fill_valid),
    .push_data(p6_fill),
    .pop(fill_pop),
    .head(fill_head),
    .empty(fill_empty),
    .count(fill_count)
  );

  assign fill_free = 4'(FILL_DEPTH) - fill_count;
  assign fill_pop = !fill_empty && fill_port_ready;

  fdb_home_stream_out #(
    .WIDTH(HOME_FILL_BITS)
  ) u_fill_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(!fill_empty),
    .in_ready(fill_port_ready),
    .in_data(fill_head),
    .out_valid(fill_valid),
    .out_ready(fill_ready),
    .out_data(fill_data)
  );

  // Invalidations
  fdb_home_inv_queue #(
    .SHARD(SHARD),
    .DEPTH(INV_DEPTH)
  ) u_inv_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(p6_inv_valid),
    .push_data(inv_push),
    .free_count(inv_free),
    .ecc_valid(p6_ecc_valid),
    .ecc_set(p6_bucket[3:0]),
    .ecc_sharers(p6_ecc_sharers),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_data(inv_data)
  );

  // Notifications towards the central queue
  logic notice_empty;

  fdb_home_fifo #(
    .WIDTH($bits(notice_t)),
    .DEPTH(NOTICE_DEPTH)
  ) u_notice_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(p6_notice_valid),
    .push_data(notice_push),
    .pop(notice_valid & notice_ready),
    .head(notice_data),
    .empty(notice_empty),
    .count(notice_count)
  );

  assign notice_valid = !notice_empty;

  // One error notice at a time; later errors are only counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_notice_valid <= 1'b0;
    end else if (p6_ecc_valid && (!ecc_notice_valid || ecc_notice_ready)) begin
      ecc_notice_valid <= 1'b1;
    end else if (ecc_notice_ready) begin
      ecc_notice_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p6_ecc_valid && (!ecc_notice_valid || ecc_notice_ready)) begin
      ecc_notice_bucket <= p6_bucket;
    end
  end

  // Replies and counter events
  assign reply_valid = p6_reply_valid;
  assign reply_retry = p6_reply_retry;
  assign reply_status = p6_reply_status;
  assign reply_port = p6_reply_port;
  assign reply_static = p6_reply_static;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= p6_valid ? p6_events : '0;
    end
  end

endmodule
