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

  input  logic host_valid,
  input  op_kind_t host_kind,
  input  logic [KEY_BITS-1:0] host_key,
  input  logic [PORT_BITS-1:0] host_port,
  output logic host_accept,
  output logic reply_valid,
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
  localparam int NOTICE_DEPTH = 4;
  localparam int BUFFER_ENTRIES = 4;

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
  op_t in_op;
  logic [BANKS-1:0] queue_push;
  logic [BANKS-1:0] queue_pop;
  logic [BANKS-1:0] queue_empty;
  op_t queue_head [BANKS];
  logic [2:0] queue_count [BANKS];
  logic [2:0] queue_count_next [BANKS];

  // Capture the request at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      in_valid <= req_valid & req_ready;
      req_ready <= cleared && config_loaded
          && queue_count_next[0] <= 3'(REQUEST_DEPTH - 2)
          && queue_count_next[1] <= 3'(REQUEST_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      in_request <= req_data;
    end
  end

  // Hash to the bucket and queue by bank
  assign in_bucket = BUCKET_BITS'(key_index(in_request.msg.key) >> 2);
  assign in_op = '{
    kind: {2'b00, in_request.msg.kind},
    cache: in_request.cache,
    key: in_request.msg.key,
    port: in_request.msg.port,
    tag: in_request.msg.tag,
    bucket: in_bucket
  };

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    assign queue_push[b] = in_valid & (in_bucket[BUCKET_BITS-1] == 1'(b));
    assign queue_count_next[b] = queue_count[b] + 3'(queue_push[b]) - 3'(queue_pop[b]);

    fdb_home_fifo #(
      .WIDTH($bits(op_t)),
      .DEPTH(REQUEST_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(queue_push[b]),
      .push_data(in_op),
      .pop(queue_pop[b]),
      .head(queue_head[b]),
      .empty(queue_empty[b]),
      .count(queue_count[b])
    );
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
  op_t p6_op;

  // H4 inputs: the bank-muxed macro words
  logic [WORDS-1:0][CODE_BITS-1:0] p4_words;
  logic [SHARE_WORD_BITS-1:0] p4_share;

  // H5 inputs: the newest bucket image known at H4
  bucket_t p5_image;
  logic [WORDS-1:0] p5_word_error;
  logic [WORDS-1:0] p5_word_corrected;
  logic [WAYS-1:0] p5_share_error;

  // H6 inputs: the updated bucket and what the operation sends
  bucket_t p6_image;
  logic [WORDS-1:0] p6_word_write;
  logic p6_share_write;
  logic p6_fill_valid;
  home_fill_t p6_fill;
  logic p6_inv_valid;
  home_inv_t p6_inv;
  logic p6_notice_valid;
  notice_t p6_notice;
  logic p6_ecc_valid;
  logic [CACHES-1:0] p6_ecc_sharers;
  logic p6_reply_valid;
  logic [3:0] p6_reply_status;
  logic [PORT_BITS-1:0] p6_reply_port;
  logic p6_reply_static;
  events_t p6_events;
  logic p6_sweep_done;
  logic p6_sweep_more;
  logic p6_entry_write;
  logic [2:0] p6_entry_way;

  // ------------------------------------------------------------------
  // H1: admission and arbitration
  // ------------------------------------------------------------------

  localparam int STAGES = 5;

  logic [STAGES-1:0] stage_valid;
  op_t stage_op [STAGES];
  logic [2:0] bank_writers [BANKS];
  logic [3:0] inv_users;
  logic [3:0] fill_users;
  logic [2:0] buffer_free [BANKS];
  logic [3:0] inv_free;
  logic [3:0] fill_free;
  logic [BANKS-1:0] buffer_ok;
  logic inv_ok;
  logic fill_ok;
  logic notice_full;

  logic sweep_valid;
  op_kind_t sweep_kind;
  logic [BUCKET_BITS-1:0] sweep_bucket;
  logic sweep_issue;
  op_t sweep_op;
  op_t host_op;
  logic [BUCKET_BITS-1:0] host_bucket;
  logic host_ok;
  logic sweep_ok;
  logic [BANKS-1:0] queue_ok;
  logic last_bank;
  logic select_valid;
  op_t select_op;

  assign stage_valid = {p6_valid, p5_valid, p4_valid, p3_valid, p2_valid};
  assign stage_op[0] = p2_op;
  assign stage_op[1] = p3_op;
  assign stage_op[2] = p4_op;
  assign stage_op[3] = p5_op;
  assign stage_op[4] = p6_op;

  // Count reservations held by operations in H2 to H6
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_writers[b] = '0;
    end
    inv_users = '0;
    fill_users = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_valid[s]) begin
        if (op_reads_table(stage_op[s].kind)) begin
          bank_writers[stage_op[s].bucket[BUCKET_BITS-1]] += 3'd1;
        end
        inv_users += 4'(op_invalidates(stage_op[s].kind));
        fill_users += 4'(op_fills(stage_op[s].kind));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      buffer_ok[b] = buffer_free[b] > bank_writers[b];
    end
    inv_ok = inv_free > inv_users;
    fill_ok = fill_free > fill_users;
  end

  function automatic logic admissible(input op_kind_t kind, input logic bank,
                                      input logic [BANKS-1:0] buffer_room,
                                      input logic inv_room, input logic fill_room);
    return (!op_reads_table(kind) || buffer_room[bank])
        && (!op_invalidates(kind) || inv_room)
        && (!op_fills(kind) || fill_room);
  endfunction

  assign host_bucket = BUCKET_BITS'(key_index(host_key) >> 2);
  assign host_op = '{
    kind: host_kind,
    cache: 2'd0,
    key: host_key,
    port: host_port,
    tag: '0,
    bucket: host_bucket
  };

  assign sweep_op = '{
    kind: sweep_kind,
    cache: 2'd0,
    key: '0,
    port: '0,
    tag: '0,
    bucket: sweep_bucket
  };

  assign host_ok = host_valid && !clear_active && admissible(host_op.kind, host_op.bucket[BUCKET_BITS-1], buffer_ok, inv_ok, fill_ok);
  assign sweep_ok = sweep_valid && !clear_active && admissible(sweep_kind, sweep_bucket[BUCKET_BITS-1], buffer_ok, inv_ok, fill_ok)
      && !(sweep_kind == OP_EXPIRE && notice_full);
  for (genvar b = 0; b < BANKS; b++) begin : g_queue_ok
    assign queue_ok[b] = !queue_empty[b] && admissible(queue_head[b].kind, queue_head[b].bucket[BUCKET_BITS-1], buffer_ok, inv_ok, fill_ok);
  end

  // Host and sweep work first, then the bank queues in turn
  always_comb begin
    host_accept = 1'b0;
    sweep_issue = 1'b0;
    queue_pop = '0;
    select_valid = 1'b1;
    select_op = host_op;
    if (host_ok) begin
      host_accept = 1'b1;
    end else if (sweep_ok) begin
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
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= select_valid;
      if (select_valid && op_reads_table(select_op.kind)) begin
        last_bank <= select_op.bucket[BUCKET_BITS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      p2_op <= select_op;
    end
  end

  fdb_home_sweep #(
    .SHARD(SHARD)
  ) u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .aging_enable(aging_enable),
    .age_step(age_step),
    .age_tick(age_tick),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .op_valid(sweep_valid),
    .op_kind(sweep_kind),
    .op_bucket(sweep_bucket),
    .op_issue(sweep_issue),
    .done_valid(p6_valid & p6_sweep_done),
    .done_more(p6_sweep_more),
    .done_bucket(p6_op.bucket),
    .set_inv_done(p6_valid && p6_op.kind == OP_SET_INV && p6_op.bucket[3:0] == 4'hf)
  );

  // ------------------------------------------------------------------
  // H2: macro address, H3: read and bank mux
  // ------------------------------------------------------------------

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] drain_valid;
  logic [ADDRESS_BITS-1:0] drain_address [BANKS];
  logic [WORDS:0] drain_mask [BANKS];
  logic [WORDS-1:0][CODE_BITS-1:0] drain_words [BANKS];
  logic [SHARE_WORD_BITS-1:0] drain_share [BANKS];
  logic [WORDS-1:0][CODE_BITS-1:0] read_words [BANKS];
  logic [SHARE_WORD_BITS-1:0] read_share [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ADDRESS_BITS-1:0] address;
    logic [WORDS:0] enable;
    logic write;

    assign bank_read[b] = p2_valid && op_reads_table(p2_op.kind) && p2_op.bucket[BUCKET_BITS-1] == 1'(b);
    assign bank_busy[b] = bank_read[b] | clear_active;

    // Read for H2, else clear or drain the write buffer
    always_comb begin
      if (bank_read[b]) begin
        address = p2_op.bucket[ADDRESS_BITS-1:0];
        enable = '1;
        write = 1'b0;
      end else if (clear_active) begin
        address = clear_address;
        enable = '1;
        write = 1'b1;
      end else begin
        address = drain_address[b];
        enable = drain_valid[b] ? drain_mask[b] : '0;
        write = 1'b1;
      end
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      fdb_sram_256x128 u_sram (
        .clk(clk),
        .enable(enable[w]),
        .write(write),
        .address(address),
        .write_data(clear_active ? '0 : drain_words[b][w]),
        .read_data(read_words[b][w])
      );
    end

    fdb_sram_256x64 u_share_sram (
      .clk(clk),
      .enable(enable[WORDS]),
      .write(write),
      .address(address),
      .write_data(clear_active ? '0 : drain_share[b]),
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

  always_ff @(posedge p4_gated_clk) begin
    p4_words <= p3_op.bucket[BUCKET_BITS-1] ? read_words[1] : read_words[0];
    p4_share <= p3_op.bucket[BUCKET_BITS-1] ? read_share[1] : read_share[0];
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

  bucket_t read_image;
  bucket_t buffer_image;
  bucket_t h4_image;
  logic [WORDS-1:0] read_corrected;
  logic [WORDS-1:0] read_uncorrectable;
  logic [WAYS-1:0] read_share_error;
  logic [BANKS-1:0] forward_hit;
  logic [WORDS-1:0][CODE_BITS-1:0] forward_words [BANKS];
  logic [SHARE_WORD_BITS-1:0] forward_share [BANKS];
  logic h4_from_p6;
  logic h4_from_buffer;
  logic h4_bank;

  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    logic [DATA_BITS-1:0] data;

    fdb_home_secded_decode u_decode (
      .code(p4_words[w]),
      .data(data),
      .corrected(read_corrected[w]),
      .uncorrectable(read_uncorrectable[w])
    );

    assign read_image.entries[2 * w] = data[ENTRY_BITS-1:0];
    assign read_image.entries[2 * w + 1] = data[DATA_BITS-1:ENTRY_BITS];
  end

  // Check sharer and age parity
  for (genvar w = 0; w < WAYS; w++) begin : g_share
    assign read_image.shares[w] = p4_share[8 * w +: 7];
    assign read_share_error[w] = ^p4_share[8 * w +: 8];
  end

  assign h4_bank = p4_op.bucket[BUCKET_BITS-1];
  assign h4_from_p6 = p6_valid && op_reads_table(p6_op.kind) && p6_op.bucket == p4_op.bucket;
  assign h4_from_buffer = forward_hit[h4_bank];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      buffer_image.entries[2 * w] = forward_words[h4_bank][w][ENTRY_BITS-1:0];
      buffer_image.entries[2 * w + 1] = forward_words[h4_bank][w][DATA_BITS-1:ENTRY_BITS];
    end
    for (int w = 0; w < WAYS; w++) begin
      buffer_image.shares[w] = forward_share[h4_bank][8 * w +: 7];
    end
  end

  assign h4_image = h4_from_p6 ? p6_image : (h4_from_buffer ? buffer_image : read_image);

  logic p5_gated_clk;

  fdb_clock_gate u_p5_gate (
    .clk(clk),
    .enable(p4_valid),
    .test_mode(test_mode),
    .gated_clk(p5_gated_clk)
  );

  always_ff @(posedge p5_gated_clk) begin
    p5_image <= h4_image;
    if (h4_from_p6 || h4_from_buffer) begin
      p5_word_error <= '0;
      p5_word_corrected <= '0;
      p5_share_error <= '0;
    end else begin
      p5_word_error <= read_uncorrectable;
      p5_word_corrected <= read_corrected;
      p5_share_error <= read_share_error;
    end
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
  // H5: compare, way select and bucket update
  // ------------------------------------------------------------------

  logic h5_from_p6;
  bucket_t h5_image;
  logic [2:0] notice_count;
  logic notice_room;

  bucket_t h5_result;
  logic [WORDS-1:0] h5_word_write;
  logic h5_share_write;
  logic h5_fill_valid;
  home_fill_t h5_fill;
  logic h5_inv_valid;
  home_inv_t h5_inv;
  logic h5_notice_valid;
  notice_t h5_notice;
  logic h5_ecc_valid;
  logic [CACHES-1:0] h5_ecc_sharers;
  logic h5_reply_valid;
  logic [3:0] h5_reply_status;
  logic [PORT_BITS-1:0] h5_reply_port;
  logic h5_reply_static;
  events_t h5_events;
  logic h5_sweep_done;
  logic h5_sweep_more;
  logic h5_entry_write;
  logic [2:0] h5_entry_way;

  assign h5_from_p6 = p6_valid && op_reads_table(p6_op.kind) && p6_op.bucket == p5_op.bucket;
  assign h5_image = h5_from_p6 ? p6_image : p5_image;
  assign notice_room = 32'(notice_count) + 32'(p6_valid & p6_notice_valid) < NOTICE_DEPTH;
  assign notice_full = 32'(notice_count) >= NOTICE_DEPTH;

  fdb_home_learn_age #(
    .SHARD(SHARD)
  ) u_learn_age (
    .op(p5_op),
    .image(h5_image),
    .word_error(h5_from_p6 ? '0 : p5_word_error),
    .word_corrected(h5_from_p6 ? '0 : p5_word_corrected),
    .share_error(h5_from_p6 ? '0 : p5_share_error),
    .learn_enable(learn_enable),
    .move_enable(move_enable),
    .age_limit(age_limit),
    .notice_room(notice_room),
    .result(h5_result),
    .word_write(h5_word_write),
    .share_write(h5_share_write),
    .fill_valid(h5_fill_valid),
    .fill(h5_fill),
    .inv_valid(h5_inv_valid),
    .inv(h5_inv),
    .notice_valid(h5_notice_valid),
    .notice(h5_notice),
    .ecc_valid(h5_ecc_valid),
    .ecc_sharers(h5_ecc_sharers),
    .reply_valid(h5_reply_valid),
    .reply_status(h5_reply_status),
    .reply_port(h5_reply_port),
    .reply_static(h5_reply_static),
    .events(h5_events),
    .sweep_done(h5_sweep_done),
    .sweep_more(h5_sweep_more),
    .entry_write(h5_entry_write),
    .entry_way(h5_entry_way)
  );

  logic p6_gated_clk;

  fdb_clock_gate u_p6_gate (
    .clk(clk),
    .enable(p5_valid),
    .test_mode(test_mode),
    .gated_clk(p6_gated_clk)
  );

  always_ff @(posedge p6_gated_clk) begin
    p6_image <= h5_result;
    p6_word_write <= h5_word_write;
    p6_share_write <= h5_share_write;
    p6_fill <= h5_fill;
    p6_inv <= h5_inv;
    p6_notice <= h5_notice;
    p6_ecc_sharers <= h5_ecc_sharers;
    p6_reply_status <= h5_reply_status;
    p6_reply_port <= h5_reply_port;
    p6_reply_static <= h5_reply_static;
    p6_events <= h5_events;
    p6_sweep_more <= h5_sweep_more;
    p6_entry_way <= h5_entry_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
      p6_fill_valid <= 1'b0;
      p6_inv_valid <= 1'b0;
      p6_notice_valid <= 1'b0;
      p6_ecc_valid <= 1'b0;
      p6_reply_valid <= 1'b0;
      p6_sweep_done <= 1'b0;
      p6_entry_write <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
      p6_fill_valid <= p5_valid & h5_fill_valid;
      p6_inv_valid <= p5_valid & h5_inv_valid;
      p6_notice_valid <= p5_valid & h5_notice_valid;
      p6_ecc_valid <= p5_valid & h5_ecc_valid;
      p6_reply_valid <= p5_valid & h5_reply_valid;
      p6_sweep_done <= p5_valid & h5_sweep_done;
      p6_entry_write <= p5_valid & h5_entry_write;
    end
  end

  always_ff @(posedge clk) begin
    p6_op <= p5_op;
  end

  // ------------------------------------------------------------------
  // H6: encode and write, fill, invalidate, notify
  // ------------------------------------------------------------------

  logic [WORDS-1:0][CODE_BITS-1:0] encoded_words;
  logic [SHARE_WORD_BITS-1:0] encoded_share;
  logic deposit_valid;
  logic h6_bank;

  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    fdb_home_secded_encode u_encode (
      .data({p6_image.entries[2 * w + 1], p6_image.entries[2 * w]}),
      .code(encoded_words[w])
    );
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_parity
    assign encoded_share[8 * w +: 8] = {^p6_image.shares[w], p6_image.shares[w]};
  end

  assign h6_bank = p6_op.bucket[BUCKET_BITS-1];
  assign deposit_valid = p6_valid && op_reads_table(p6_op.kind) && (p6_word_write != '0 || p6_share_write);
  assign inject_request = p6_entry_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic [1:0] hold_valid;
    logic [1:0][ADDRESS_BITS-1:0] hold_address;

    // Keep a bucket's newest image here while a read of it is in H3 or H4
    assign hold_valid[0] = p3_valid && op_reads_table(p3_op.kind) && p3_op.bucket[BUCKET_BITS-1] == 1'(b);
    assign hold_address[0] = p3_op.bucket[ADDRESS_BITS-1:0];
    assign hold_valid[1] = p4_valid && op_reads_table(p4_op.kind) && p4_op.bucket[BUCKET_BITS-1] == 1'(b);
    assign hold_address[1] = p4_op.bucket[ADDRESS_BITS-1:0];

    fdb_home_write_buffer #(
      .ENTRIES(BUFFER_ENTRIES)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .deposit_valid(deposit_valid && h6_bank == 1'(b)),
      .deposit_address(p6_op.bucket[ADDRESS_BITS-1:0]),
      .deposit_mask({p6_share_write, p6_word_write}),
      .deposit_words(encoded_words),
      .deposit_share(encoded_share),
      .deposit_inject(inject_grant ? inject_mode : 2'd0),
      .deposit_inject_word(p6_entry_way[2:1]),
      .deposit_inject_half(p6_entry_way[0]),
      .hold_valid(hold_valid),
      .hold_address(hold_address),
      .busy(bank_busy[b]),
      .forward_address(p4_op.bucket[ADDRESS_BITS-1:0]),
      .forward_hit(forward_hit[b]),
      .forward_words(forward_words[b]),
      .forward_share(forward_share[b]),
      .drain_valid(drain_valid[b]),
      .drain_address(drain_address[b]),
      .drain_mask(drain_mask[b]),
      .drain_words(drain_words[b]),
      .drain_share(drain_share[b]),
      .free_count(buffer_free[b])
    );
  end

  // Fill queue and its port register
  home_fill_t fill_head;
  logic fill_empty;
  logic fill_pop;
  logic [3:0] fill_count;

  fdb_home_fifo #(
    .WIDTH(HOME_FILL_BITS),
    .DEPTH(FILL_DEPTH)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(p6_fill_valid),
    .push_data(p6_fill),
    .pop(fill_pop),
    .head(fill_head),
    .empty(fill_empty),
    .count(fill_count)
  );

  assign fill_free = 4'(FILL_DEPTH) - fill_count;
  assign fill_pop = !fill_empty && (!fill_valid || fill_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid || fill_ready) begin
      fill_valid <= !fill_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pop) begin
      fill_data <= fill_head;
    end
  end

  // Invalidations
  fdb_home_inv_queue #(
    .SHARD(SHARD),
    .DEPTH(INV_DEPTH)
  ) u_inv_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(p6_inv_valid),
    .push_data(p6_inv),
    .free_count(inv_free),
    .ecc_valid(p6_ecc_valid),
    .ecc_set(p6_op.bucket[3:0]),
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
    .push(p6_notice_valid),
    .push_data(p6_notice),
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
      ecc_notice_bucket <= p6_op.bucket;
    end
  end

  // Replies and counter events
  assign reply_valid = p6_reply_valid;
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
