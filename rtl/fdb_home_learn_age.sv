// Learn, move, age and host command decisions

module fdb_home_learn_age
  import fdb_pkg::*;
  import fdb_home_pkg::*;
(
  // The decision needs no bucket
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  bucket_t image,
  input  logic [WORDS-1:0] word_error,
  input  logic [WORDS-1:0] word_corrected,
  input  logic [WAYS-1:0] share_error,

  input  logic learn_enable,
  input  logic move_enable,
  input  logic [2:0] age_limit,
  input  logic notice_room,
  input  logic age_out_room,
  input  logic source_inv_room,
  input  logic flush_room,
  input  logic data_room,

  output logic [WAYS-1:0] way_clear,
  output logic [WAYS-1:0] way_write,
  output logic new_static,
  output share_t [WAYS-1:0] new_shares,
  output logic data_write,
  output logic [1:0] data_word,

  output logic fill_valid,
  output home_fill_t fill,
  output logic inv_valid,
  output logic [CACHES-1:0] inv_sharers,
  output logic [1:0] inv_kind,
  output logic flush_refused,
  output logic notice_valid,
  output logic [3:0] notice_kind,
  output logic [PORT_BITS-1:0] notice_old_port,
  output logic ecc_valid,
  output logic [CACHES-1:0] ecc_sharers,
  output logic reply_valid,
  output logic reply_retry,
  output logic [3:0] reply_status,
  output logic [PORT_BITS-1:0] reply_port,
  output logic reply_static,
  output events_t events,
  output logic sweep_done,
  output logic sweep_more,
  output logic entry_write,
  output logic removed,
  output logic [WAYS-1:0] removed_way
);

  logic [HOME_TAG_BITS-1:0] tag;
  logic [CACHES-1:0] requester;
  logic [WORDS-1:0] errors;
  logic [WORDS-1:0] handled;
  logic [1:0] handled_word;
  logic repair;
  logic [WAYS-1:0] bad_way;
  logic [WAYS-1:0] usable;
  logic [WAYS-1:0] dynamic;
  logic [WAYS-1:0] hit_vector;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] port_match;
  logic [CACHES-1:0] seen_sharers [WAYS];
  logic [2:0] seen_age [WAYS];
  logic hit;
  logic free;
  logic hit_static;
  logic [PORT_BITS-1:0] hit_port;
  logic port_differs;
  logic [CACHES-1:0] hit_sharers;
  logic [1:0] hit_word;
  logic [1:0] free_word;
  logic [2:0] aged [WAYS];
  logic [WAYS-1:0] expired;
  logic [WAYS-1:0] expire_way;
  logic [1:0] expire_word;
  logic [CACHES-1:0] expire_sharers;
  logic [1:0] corrected_word;
  logic [1:0] flush_word;
  logic [WAYS-1:0] flush_way;
  logic [CACHES-1:0] flush_sharers;

  assign tag = op.key_tag;
  assign requester = CACHES'(1) << op.cache;
  assign flush_word = op.tag[2:1];

  // A flush repairs only its own word, every other operation the lowest bad word
  always_comb begin
    errors = data_room ? word_error : '0;
    if (op.kind == OP_FLUSH) begin
      errors = word_error & (WORDS'(1) << flush_word);
    end
    handled = errors & (~errors + 1'b1);
    handled_word = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (handled[w]) begin
        handled_word = 2'(w);
      end
    end
  end

  assign repair = |errors;

  // Classify ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bad_way[w] = word_error[w / 2];
      usable[w] = image.entries[w].valid & ~bad_way[w];
      dynamic[w] = usable[w] & ~image.entries[w].is_static;
      hit_vector[w] = usable[w] & (image.entries[w].tag == tag);
      port_match[w] = image.entries[w].port == op.port;
      seen_sharers[w] = share_error[w] ? {CACHES{1'b1}} : image.shares[w].sharers;
      seen_age[w] = share_error[w] ? 3'd0 : image.shares[w].age;
      flush_way[w] = dynamic[w] && w == 32'(op.tag[2:0]);
    end
  end

  // Select the hit and a free way, inside the repaired word when there is one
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
      if ((repair ? handled[w / 2] : !usable[w]) && !free_found) begin
        free_way[w] = 1'b1;
        free_found = 1'b1;
      end
    end
  end

  assign hit = |hit_vector;
  assign free = |free_way;

  always_comb begin
    hit_static = 1'b0;
    hit_port = '0;
    hit_sharers = '0;
    port_differs = 1'b0;
    hit_word = '0;
    free_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_way[w]) begin
        hit_static = image.entries[w].is_static;
        hit_port = image.entries[w].port;
        hit_sharers = seen_sharers[w];
        port_differs = ~port_match[w];
        hit_word = 2'(w / 2);
      end
      if (free_way[w]) begin
        free_word = 2'(w / 2);
      end
    end
  end

  // Age dynamic entries on a sweep visit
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
    expire_sharers = '0;
    expire_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (expire_way[w]) begin
        expire_sharers = seen_sharers[w];
        expire_word = 2'(w / 2);
      end
    end
  end

  always_comb begin
    flush_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (flush_way[w]) begin
        flush_sharers = seen_sharers[w];
      end
    end
  end

  // Lowest corrected word, written back when nothing else is
  always_comb begin
    corrected_word = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (word_corrected[w]) begin
        corrected_word = 2'(w);
      end
    end
  end

  // Decide the operation
  always_comb begin
    logic do_move;
    logic do_learn;
    logic do_insert;
    logic do_delete;
    logic do_expire;
    logic can_move;

    way_clear = '0;
    way_write = '0;
    new_static = 1'b0;
    data_write = 1'b0;
    data_word = '0;
    fill_valid = 1'b0;
    fill = '0;
    inv_valid = 1'b0;
    inv_sharers = '0;
    inv_kind = INV_KEY;
    notice_valid = 1'b0;
    notice_kind = '0;
    notice_old_port = '0;
    reply_valid = 1'b0;
    reply_retry = 1'b0;
    reply_status = 4'd0;
    reply_port = op.port;
    reply_static = 1'b0;
    events = '0;
    sweep_done = 1'b0;
    sweep_more = 1'b0;
    entry_write = 1'b0;
    removed = 1'b0;
    removed_way = '0;
    do_move = 1'b0;
    do_learn = 1'b0;
    do_insert = 1'b0;
    do_delete = 1'b0;
    do_expire = 1'b0;

    // Only a dynamic entry at another port moves
    can_move = hit && port_differs && !hit_static && move_enable;

    fill.cache = op.cache;
    fill.msg.tag = op.tag;

    case (op.kind)
      OP_LOOKUP, OP_SOURCE: begin
        fill_valid = 1'b1;
        fill.msg.found = hit;
        fill.msg.port = hit ? hit_port : '0;
        fill.msg.is_static = hit & hit_static;
        fill.msg.moved = op.kind == OP_SOURCE && hit && port_differs;
        if (op.kind == OP_SOURCE && can_move) begin
          if (notice_room && source_inv_room && !repair) begin
            do_move = 1'b1;
            fill.msg.port = op.port;
          end else begin
            events.move_dropped = 1'b1;
          end
        end
        if (op.kind == OP_SOURCE && !hit && learn_enable) begin
          if (!free) begin
            events.table_full = 1'b1;
            notice_valid = notice_room;
            notice_kind = NTF_TABLE_FULL;
          end else if (notice_room) begin
            do_learn = 1'b1;
          end else begin
            events.learn_dropped = 1'b1;
          end
        end
      end

      OP_MOVE: begin
        if (can_move) begin
          if (notice_room && !repair) begin
            do_move = 1'b1;
          end else begin
            events.move_dropped = 1'b1;
          end
        end
      end

      OP_INSERT: begin
        reply_valid = 1'b1;
        if (hit && repair) begin
          reply_retry = 1'b1;
        end else if (hit || free) begin
          do_insert = 1'b1;
        end else begin
          reply_status = 4'd2;
        end
      end

      OP_DELETE: begin
        reply_valid = 1'b1;
        if (hit && repair) begin
          reply_retry = 1'b1;
        end else if (hit) begin
          do_delete = 1'b1;
        end else begin
          reply_status = 4'd1;
        end
      end

      OP_READ: begin
        reply_valid = 1'b1;
        reply_status = hit ? 4'd0 : 4'd1;
        reply_port = hit ? hit_port : '0;
        reply_static = hit & hit_static;
      end

      OP_AGE, OP_EXPIRE: begin
        sweep_done = 1'b1;
        do_expire = (|expired) && age_out_room && !repair;
        sweep_more = (|(expired & ~expire_way)) || ((|expired) && !do_expire);
      end

      OP_SET_INV: begin
        inv_valid = 1'b1;
        inv_sharers = {CACHES{1'b1}};
        inv_kind = INV_SET;
      end

      OP_AGE_TICK: begin
        inv_valid = 1'b1;
        inv_sharers = {CACHES{1'b1}};
        inv_kind = INV_AGE_TICK;
      end

      default: begin
      end
    endcase

    // Clear the repaired word, and send its sharers a set invalidation
    ecc_valid = repair;
    ecc_sharers = '0;
    if (repair) begin
      data_write = 1'b1;
      data_word = handled_word;
      for (int w = 0; w < WAYS; w++) begin
        if (handled[w / 2]) begin
          way_clear[w] = 1'b1;
          ecc_sharers = ecc_sharers | seen_sharers[w];
        end
      end
    end

    // Rewrite a moved station and invalidate every sharer, the requester too
    if (do_move) begin
      events.move = 1'b1;
      notice_valid = 1'b1;
      notice_kind = NTF_MOVE;
      notice_old_port = hit_port;
      inv_valid = 1'b1;
      inv_sharers = hit_sharers | requester;
      entry_write = 1'b1;
      way_write = hit_way;
      data_write = 1'b1;
      data_word = hit_word;
    end

    // Learn into a free way
    if (do_learn) begin
      events.learn = 1'b1;
      notice_valid = 1'b1;
      notice_kind = NTF_LEARN;
      entry_write = 1'b1;
      way_write = free_way;
      data_write = 1'b1;
      data_word = free_word;
    end

    // Write a static entry over the key or into a free way
    if (do_insert) begin
      inv_valid = hit && hit_sharers != '0;
      inv_sharers = hit_sharers;
      entry_write = 1'b1;
      new_static = 1'b1;
      way_write = hit ? hit_way : free_way;
      data_write = 1'b1;
      data_word = hit ? hit_word : free_word;
    end

    if (do_delete) begin
      inv_valid = hit_sharers != '0;
      inv_sharers = hit_sharers;
      way_clear = hit_way;
      data_write = 1'b1;
      data_word = hit_word;
    end

    // The removed key and port are filled in at H6 from the way
    if (do_expire) begin
      removed = 1'b1;
      removed_way = expire_way;
      events.age_out = 1'b1;
      notice_valid = 1'b1;
      notice_kind = NTF_AGE_OUT;
      inv_valid = expire_sharers != '0;
      inv_sharers = expire_sharers;
      way_clear = expire_way;
      data_write = 1'b1;
      data_word = expire_word;
    end

    // Flush one dynamic way and invalidate its sharers at once, so that a
    // key learned again before the flush ends has no stale holder. A shared
    // way is left for the sweep to flush again while the flush has no credit.
    flush_refused = op.kind == OP_FLUSH && !repair && flush_way != '0 && flush_sharers != '0 && !flush_room;
    if (op.kind == OP_FLUSH && !repair && flush_way != '0 && !flush_refused) begin
      removed = 1'b1;
      removed_way = flush_way;
      inv_valid = flush_sharers != '0;
      inv_sharers = flush_sharers;
      way_clear = flush_way;
      data_write = 1'b1;
      data_word = flush_word;
    end

    // Write back a corrected word when the operation writes no other
    if (!data_write && word_corrected != '0 && data_room) begin
      data_write = 1'b1;
      data_word = corrected_word;
    end

    events.corrected = 3'($countones(word_corrected));
    events.uncorrectable = 3'(repair);
  end

  // New sharer and age values
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      new_shares[w].sharers = seen_sharers[w];
      new_shares[w].age = seen_age[w];
      if ((op.kind == OP_AGE || op.kind == OP_EXPIRE) && dynamic[w]) begin
        new_shares[w].age = aged[w];
      end
      if (hit_way[w]) begin
        if (op.kind == OP_LOOKUP || op.kind == OP_SOURCE) begin
          new_shares[w].sharers = seen_sharers[w] | requester;
        end
        if (op.kind == OP_SOURCE || op.kind == OP_MOVE || op.kind == OP_REFRESH) begin
          new_shares[w].age = 3'd0;
        end
      end
      if (way_clear[w]) begin
        new_shares[w] = '0;
      end
      if (way_write[w]) begin
        new_shares[w].age = 3'd0;
        new_shares[w].sharers = (op.kind == OP_SOURCE && hit) ? requester : '0;
      end
    end
  end

endmodule
