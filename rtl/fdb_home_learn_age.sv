// Bucket update for learns, moves, aging and host commands

module fdb_home_learn_age
  import fdb_pkg::*;
  import fdb_home_pkg::*;
#(
  parameter logic [1:0] SHARD = 2'd0
) (
  input  op_t op,
  input  bucket_t image,
  input  logic [WORDS-1:0] word_error,
  input  logic [WORDS-1:0] word_corrected,
  input  logic [WAYS-1:0] share_error,

  input  logic learn_enable,
  input  logic move_enable,
  input  logic [2:0] age_limit,
  input  logic notice_room,

  output bucket_t result,
  output logic [WORDS-1:0] word_write,
  output logic share_write,

  output logic fill_valid,
  output home_fill_t fill,
  output logic inv_valid,
  output home_inv_t inv,
  output logic notice_valid,
  output notice_t notice,
  output logic ecc_valid,
  output logic [CACHES-1:0] ecc_sharers,
  output logic reply_valid,
  output logic [3:0] reply_status,
  output logic [PORT_BITS-1:0] reply_port,
  output logic reply_static,
  output events_t events,
  output logic sweep_done,
  output logic sweep_more,
  output logic entry_write,
  output logic [2:0] entry_way
);

  logic [HOME_TAG_BITS-1:0] tag;
  logic [CACHES-1:0] requester;
  logic [WAYS-1:0] bad_way;
  logic [WAYS-1:0] usable;
  logic [WAYS-1:0] dynamic;
  logic [WAYS-1:0] hit_vector;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] free_way;
  logic [CACHES-1:0] seen_sharers [WAYS];
  logic [2:0] seen_age [WAYS];
  logic hit;
  logic free;
  entry_t hit_entry;
  logic [CACHES-1:0] hit_sharers;
  logic [WAYS-1:0] entry_changed;
  logic [2:0] aged [WAYS];
  logic [WAYS-1:0] expired;
  logic [WAYS-1:0] expire_way;
  entry_t expire_entry;
  logic [CACHES-1:0] expire_sharers;
  logic port_differs;

  assign tag = op.key[KEY_BITS-1:INDEX_BITS];
  assign requester = CACHES'(1) << op.cache;

  // Classify ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bad_way[w] = word_error[w / 2];
      usable[w] = image.entries[w].valid & ~bad_way[w];
      dynamic[w] = usable[w] & ~image.entries[w].is_static;
      hit_vector[w] = usable[w] & (image.entries[w].tag == tag);
      seen_sharers[w] = share_error[w] ? {CACHES{1'b1}} : image.shares[w].sharers;
      seen_age[w] = share_error[w] ? 3'd0 : image.shares[w].age;
    end
  end

  // Select the first hit and the first free way
  always_comb begin
    logic hit_found;
    logic free_found;
    hit_found = 1'b0;
    free_found = 1'b0;
    hit_way = '0;
    free_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_vector[w] && !hit_found) begin
        hit_way[w] = 1'b1;
        hit_found = 1'b1;
      end
      if (!usable[w] && !free_found) begin
        free_way[w] = 1'b1;
        free_found = 1'b1;
      end
    end
  end

  assign hit = |hit_vector;
  assign free = ~&usable;

  always_comb begin
    hit_entry = '0;
    hit_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_entry = hit_entry | (image.entries[w] & {ENTRY_BITS{hit_way[w]}});
      hit_sharers = hit_sharers | (seen_sharers[w] & {CACHES{hit_way[w]}});
    end
  end

  assign port_differs = hit_entry.port != op.port;

  // Age every dynamic entry on a sweep visit
  always_comb begin
    logic expire_found;
    expire_found = 1'b0;
    expire_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (op.kind == OP_AGE && dynamic[w] && seen_age[w] != 3'd7) begin
        aged[w] = seen_age[w] + 3'd1;
      end else begin
        aged[w] = seen_age[w];
      end
      expired[w] = dynamic[w] & (aged[w] >= age_limit);
      if (expired[w] && !expire_found) begin
        expire_way[w] = 1'b1;
        expire_found = 1'b1;
      end
    end
  end

  always_comb begin
    expire_entry = '0;
    expire_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      expire_entry = expire_entry | (image.entries[w] & {ENTRY_BITS{expire_way[w]}});
      expire_sharers = expire_sharers | (seen_sharers[w] & {CACHES{expire_way[w]}});
    end
  end

  // Apply the operation
  always_comb begin
    logic is_sweep;
    logic do_move;
    logic do_learn;
    logic do_insert;
    logic do_remove_hit;
    logic do_expire;

    result = image;
    entry_changed = '0;
    fill_valid = 1'b0;
    fill = '0;
    inv_valid = 1'b0;
    inv = '0;
    notice_valid = 1'b0;
    notice = '0;
    reply_valid = 1'b0;
    reply_status = 4'd0;
    reply_port = '0;
    reply_static = 1'b0;
    events = '0;
    sweep_done = 1'b0;
    sweep_more = 1'b0;
    entry_write = 1'b0;
    entry_way = '0;
    do_move = 1'b0;
    do_learn = 1'b0;
    do_insert = 1'b0;
    do_remove_hit = 1'b0;
    do_expire = 1'b0;
    is_sweep = op.kind == OP_AGE || op.kind == OP_EXPIRE;

    // Clear uncorrectable words and repair bad sharer parity
    ecc_valid = |word_error;
    ecc_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      result.shares[w].sharers = seen_sharers[w];
      result.shares[w].age = seen_age[w];
      if (bad_way[w]) begin
        ecc_sharers = ecc_sharers | seen_sharers[w];
        result.entries[w] = '0;
        result.shares[w] = '0;
        entry_changed[w] = 1'b1;
      end
    end

    fill.cache = op.cache;
    fill.msg.tag = op.tag;
    inv.msg.kind = INV_KEY;
    inv.msg.key = op.key;
    notice.key = op.key;
    notice.port = op.port;
    reply_port = op.port;

    case (op.kind)
      OP_LOOKUP: begin
        fill_valid = 1'b1;
        fill.msg.found = hit;
        fill.msg.port = hit ? hit_entry.port : '0;
        fill.msg.is_static = hit & hit_entry.is_static;
      end

      OP_SOURCE: begin
        fill_valid = 1'b1;
        fill.msg.found = hit;
        fill.msg.port = hit ? hit_entry.port : '0;
        fill.msg.is_static = hit & hit_entry.is_static;
        fill.msg.moved = hit & port_differs;
        if (hit && port_differs && !hit_entry.is_static && move_enable) begin
          if (notice_room) begin
            do_move = 1'b1;
            fill.msg.port = op.port;
          end else begin
            events.move_dropped = 1'b1;
          end
        end
        if (!hit && learn_enable) begin
          if (!free) begin
            events.table_full = 1'b1;
            notice_valid = notice_room;
            notice.kind = NTF_TABLE_FULL;
          end else if (notice_room) begin
            do_learn = 1'b1;
          end else begin
            events.learn_dropped = 1'b1;
          end
        end
      end

      OP_MOVE: begin
        if (hit && port_differs && !hit_entry.is_static && move_enable) begin
          if (notice_room) begin
            do_move = 1'b1;
          end else begin
            events.move_dropped = 1'b1;
          end
        end
      end

      OP_INSERT: begin
        reply_valid = 1'b1;
        if (hit || free) begin
          do_insert = 1'b1;
        end else begin
          reply_status = 4'd2;
        end
      end

      OP_DELETE: begin
        reply_valid = 1'b1;
        if (hit) begin
          do_remove_hit = 1'b1;
        end else begin
          reply_status = 4'd1;
        end
      end

      OP_READ: begin
        reply_valid = 1'b1;
        reply_status = hit ? 4'd0 : 4'd1;
        reply_port = hit ? hit_entry.port : '0;
        reply_static = hit & hit_entry.is_static;
      end

      OP_AGE, OP_EXPIRE: begin
        sweep_done = 1'b1;
        do_expire = (|expired) & notice_room;
        sweep_more = (|(expired & ~expire_way)) | ((|expired) & ~notice_room);
      end

      OP_SET_INV: begin
        inv_valid = 1'b1;
        inv.sharers = {CACHES{1'b1}};
        inv.msg.kind = INV_SET;
        inv.msg.key = {{(KEY_BITS - CACHE_SET_BITS){1'b0}}, op.bucket[3:0], SHARD};
      end

      OP_AGE_TICK: begin
        inv_valid = 1'b1;
        inv.sharers = {CACHES{1'b1}};
        inv.msg.kind = INV_AGE_TICK;
        inv.msg.key = '0;
      end

      default: begin
      end
    endcase

    // Sweep ages and flushes
    for (int w = 0; w < WAYS; w++) begin
      if (is_sweep && dynamic[w]) begin
        result.shares[w].age = aged[w];
      end
      if (op.kind == OP_FLUSH && dynamic[w]) begin
        result.entries[w] = '0;
        result.shares[w] = '0;
        entry_changed[w] = 1'b1;
      end
    end

    // Lookups add their cache, source lookups and refreshes restart the age
    for (int w = 0; w < WAYS; w++) begin
      if (hit_way[w]) begin
        if (op.kind == OP_LOOKUP || op.kind == OP_SOURCE) begin
          result.shares[w].sharers = seen_sharers[w] | requester;
        end
        if (op.kind == OP_SOURCE || op.kind == OP_MOVE || op.kind == OP_REFRESH) begin
          result.shares[w].age = 3'd0;
        end
      end
    end

    // Rewrite a moved station and invalidate every sharer, the requester too
    if (do_move) begin
      events.move = 1'b1;
      notice_valid = 1'b1;
      notice.kind = NTF_MOVE;
      notice.old_port = hit_entry.port;
      inv_valid = 1'b1;
      inv.sharers = hit_sharers | requester;
      entry_write = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        if (hit_way[w]) begin
          result.entries[w].port = op.port;
          result.shares[w].sharers = op.kind == OP_SOURCE ? requester : '0;
          entry_changed[w] = 1'b1;
          entry_way = 3'(w);
        end
      end
    end

    // Learn into the first free way
    if (do_learn) begin
      events.learn = 1'b1;
      notice_valid = 1'b1;
      notice.kind = NTF_LEARN;
      entry_write = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        if (free_way[w]) begin
          result.entries[w] = '{valid: 1'b1, is_static: 1'b0, spare: 1'b0, port: op.port, tag: tag};
          result.shares[w] = '0;
          entry_changed[w] = 1'b1;
          entry_way = 3'(w);
        end
      end
    end

    // Write a static entry over the key or into the first free way
    if (do_insert) begin
      inv_valid = hit && hit_sharers != '0;
      inv.sharers = hit_sharers;
      entry_write = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        if (hit ? hit_way[w] : free_way[w]) begin
          result.entries[w] = '{valid: 1'b1, is_static: 1'b1, spare: 1'b0, port: op.port, tag: tag};
          result.shares[w] = '0;
          entry_changed[w] = 1'b1;
          entry_way = 3'(w);
        end
      end
    end

    // Delete the key
    if (do_remove_hit) begin
      inv_valid = hit_sharers != '0;
      inv.sharers = hit_sharers;
      for (int w = 0; w < WAYS; w++) begin
        if (hit_way[w]) begin
          result.entries[w] = '0;
          result.shares[w] = '0;
          entry_changed[w] = 1'b1;
        end
      end
    end

    // Age out the first expired entry
    if (do_expire) begin
      events.age_out = 1'b1;
      notice_valid = 1'b1;
      notice.kind = NTF_AGE_OUT;
      notice.key = entry_key(expire_entry.tag, op.bucket, SHARD);
      notice.port = expire_entry.port;
      inv_valid = expire_sharers != '0;
      inv.sharers = expire_sharers;
      inv.msg.key = notice.key;
      for (int w = 0; w < WAYS; w++) begin
        if (expire_way[w]) begin
          result.entries[w] = '0;
          result.shares[w] = '0;
          entry_changed[w] = 1'b1;
        end
      end
    end

    // Count corrected and uncorrectable words
    events.corrected = 3'($countones(word_corrected));
    events.uncorrectable = 3'($countones(word_error));
  end

  // Write back only what changed
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_write[w] = entry_changed[2 * w] | entry_changed[2 * w + 1] | word_corrected[w];
    end
    share_write = (result.shares != image.shares) | (|share_error);
  end

endmodule
