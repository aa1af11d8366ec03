// Cache miss CAM

module fdb_cache_mcam
  import fdb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      refresh_enable,
  input  logic                      age_tick,

  // Stage 5 lookups from the lanes
  input  logic [3:0]                lane_valid,
  input  logic [KEY_BITS-1:0]       lane_key [4],
  input  logic [CACHE_SET_BITS-1:0] lane_set [4],
  input  logic [3:0]                lane_hit,
  input  logic [2:0]                lane_way [4],
  input  logic [PORT_BITS-1:0]      lane_port [4],
  input  logic [3:0]                lane_static,
  input  logic [3:0]                lane_seen,
  input  logic [PORT_BITS-1:0]      lane_inport [2],
  input  logic [3:0]                same_key [4],
  input  logic                      same_port,
  input  logic [3:0]                previous_key [4],
  input  logic [1:0]                previous_port [2],

  // Stage 6 result, written to the result queue
  output logic                      write_valid,
  output logic [1:0]                write_packets,
  output logic [PORT_BITS-1:0]      write_inport [2],
  output logic [1:0]                write_mode [4],
  output logic [MCAM_TAG_BITS-1:0]  write_index [4],
  output logic [3:0]                write_learned,
  output logic [3:0]                write_moved,
  output logic [KEY_BITS-1:0]       write_key [4],
  output logic [CACHE_SET_BITS-1:0] write_set [4],
  output logic [2:0]                write_way [4],
  output logic [PORT_BITS-1:0]      write_port [4],
  output logic [3:0]                lookup_miss,

  // Ways named by stage 6 hits
  input  logic [CACHE_SET_BITS-1:0] named_set,
  output logic [7:0]                named_ways,

  // Conversion of held hits after an invalidation
  input  logic                      convert,
  input  logic [CACHE_SET_BITS-1:0] convert_set,
  input  logic [7:0]                convert_ways,

  // Move and refresh requests, one per packet
  output logic [1:0]                side_valid,
  output req_msg_t                  side_msg [2],
  output logic [1:0]                seen_mark,
  output logic [CACHE_SET_BITS-1:0] seen_set [2],
  output logic [2:0]                seen_way [2],

  // Result queue head
  input  logic [3:0]                head_request,
  input  logic [KEY_BITS-1:0]       head_key [4],
  input  logic [3:0]                head_source,
  input  logic [PORT_BITS-1:0]      head_inport [4],
  input  logic [3:0]                head_rearm,
  input  logic [MCAM_TAG_BITS-1:0]  head_current [4],
  output logic [3:0]                head_grant,
  output logic [MCAM_TAG_BITS-1:0]  head_index [4],
  input  logic [3:0]                head_release,
  input  logic [MCAM_TAG_BITS-1:0]  head_release_index [4],
  output logic [MCAM_ENTRIES-1:0]   entry_pending,
  output logic [MCAM_ENTRIES-1:0]   entry_poison,
  output logic [MCAM_ENTRIES-1:0]   entry_found,
  output logic [MCAM_ENTRIES-1:0]   entry_moved,
  output logic [MCAM_ENTRIES-1:0]   entry_source,
  output logic [MCAM_ENTRIES-1:0]   entry_private,
  output logic [PORT_BITS-1:0]      entry_port [MCAM_ENTRIES],

  // Fill and invalidation
  input  logic                      fill_valid,
  input  fill_msg_t                 fill_msg,
  input  logic                      answer_block,
  output logic                      answer_valid,
  output logic [MCAM_TAG_BITS-1:0]  answer_entry,
  output logic                      answer_found,
  output logic [PORT_BITS-1:0]      answer_port,
  output logic                      answer_moved,
  output logic                      answer_source,
  input  logic [7:0]                answer_count,
  input  logic                      inv_valid,
  input  logic                      inv_by_set,
  input  logic [CACHE_SET_BITS-1:0] inv_set,

  // Request issue
  output logic                      send_valid,
  output req_msg_t                  send_msg,
  input  logic                      send_take,

  // Install
  input  logic                      install_enable,
  output logic                      install_ready,
  output logic [CACHE_TAG_BITS-1:0] install_tag,
  output logic [CACHE_SET_BITS-1:0] install_set,
  output logic [PORT_BITS-1:0]      install_port,
  output logic                      install_static,
  output logic                      install_poisoned,
  input  logic                      install_begin,
  input  logic                      install_done,
  input  logic                      install_skip
);

  localparam int ENTRIES = MCAM_ENTRIES;
  localparam int BANK = ENTRIES / 4;
  localparam int INDEX = MCAM_TAG_BITS;
  localparam int ENTRY_BITS = $clog2(MCAM_ENTRIES);

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_TABLE = 2'd1;
  localparam logic [1:0] MODE_ENTRY = 2'd2;
  localparam logic [1:0] MODE_REFETCH = 2'd3;

  localparam logic [2:0] PLAN_NONE = 3'd0;
  localparam logic [2:0] PLAN_TABLE = 3'd1;
  localparam logic [2:0] PLAN_ENTRY = 3'd2;
  localparam logic [2:0] PLAN_PREVIOUS = 3'd3;
  localparam logic [2:0] PLAN_LANE = 3'd4;
  localparam logic [2:0] PLAN_NEW = 3'd5;

  // Keep the lowest set bit
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    return bits & (~bits + ENTRIES'(1));
  endfunction

  // Encode a one-hot vector
  function automatic logic [INDEX-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [INDEX-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        index = index | INDEX'(entry);
      end
    end
    return index;
  endfunction

  // Hold the entry state
  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] sent;
  logic [ENTRIES-1:0] private_entry;
  logic [ENTRIES-1:0] poison;
  logic [ENTRIES-1:0] retired;
  logic [ENTRIES-1:0] installing;
  logic [ENTRIES-1:0] no_install;
  logic [7:0] waiters [ENTRIES];
  logic [ENTRIES-1:0] fill_found;
  logic [ENTRIES-1:0] fill_static;
  logic [ENTRIES-1:0] fill_moved;
  logic [PORT_BITS-1:0] fill_port [ENTRIES];
  logic [KEY_BITS-1:0] key [ENTRIES];
  logic [CACHE_SET_BITS-1:0] set [ENTRIES];
  logic [ENTRIES-1:0] source;
  logic [PORT_BITS-1:0] inport [ENTRIES];

  logic [ENTRIES-1:0] live_pending;
  logic [ENTRIES-1:0] live_found;
  logic [ENTRIES-1:0] release_entry;

  assign live_pending = used & pending & ~poison & ~private_entry;
  assign live_found = used & ~pending & fill_found & ~poison & ~private_entry & ~retired;

  assign entry_pending = pending;
  assign entry_poison = poison;
  assign entry_found = fill_found;
  assign entry_moved = fill_moved;
  assign entry_source = source;
  assign entry_private = private_entry;
  assign entry_port = fill_port;

  // Compare each lookup with every entry
  logic [3:0] miss;
  logic [ENTRIES-1:0] equal [4];
  logic [ENTRIES-1:0] match [4];
  logic [ENTRIES-1:0] match_first [4];
  logic [3:0] match_any;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      miss[lane] = lane_valid[lane] && !lane_hit[lane];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic compatible;
        if (lane[0]) begin
          compatible = live_found[entry] || (live_pending[entry] && source[entry] && inport[entry] == lane_inport[lane/2]);
        end else begin
          compatible = live_found[entry] || live_pending[entry];
        end
        equal[lane][entry] = key[entry] == lane_key[lane];
        match[lane][entry] = miss[lane] && compatible && equal[lane][entry];
      end
      match_first[lane] = lowest(match[lane]);
      match_any[lane] = |match[lane];
    end
  end

  // Register the plan of each lane
  logic [3:0] plan_valid;
  logic [2:0] plan [4];
  logic [INDEX-1:0] plan_index [4];
  logic [ENTRIES-1:0] plan_onehot [4];
  logic [1:0] plan_lane [4];
  logic [3:0] plan_learned;
  logic [KEY_BITS-1:0] plan_key [4];
  logic [CACHE_SET_BITS-1:0] plan_set [4];
  logic [2:0] plan_way [4];
  logic [PORT_BITS-1:0] plan_port [4];
  logic [3:0] plan_static;
  logic [3:0] plan_seen;
  logic [PORT_BITS-1:0] plan_inport [2];
  logic [1:0] plan_packets;
  logic [1:0] plan_table_differs;
  logic [ENTRIES-1:0] plan_entry_differs [2];

  // Merge with entries that the beat ahead allocates
  logic [3:0] previous_match [4];
  logic [3:0] lane_match [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        logic compatible;
        compatible = !lane[0] || (other[0] && previous_port[lane/2][other/2]);
        previous_match[lane][other] = miss[lane] && !match_any[lane] && plan_valid[other]
                                      && plan[other] == PLAN_NEW && compatible
                                      && previous_key[lane][other];
      end
    end
  end

  // Merge with other lanes of the beat. Source lookups lead, in the order
  // SA0, SA1, DA0, so that a destination lookup of the same key joins the
  // source lookup; a lane merges only into a lane ahead of it in that order.
  localparam logic [3:0] AHEAD [4] = '{4'b1010, 4'b0000, 4'b1011, 4'b0010};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        logic compatible;
        compatible = !lane[0] || (other[0] && same_port);
        lane_match[lane][other] = AHEAD[lane][other] && miss[lane] && !match_any[lane] && !(|previous_match[lane])
                                  && miss[other] && !match_any[other] && !(|previous_match[other])
                                  && compatible && same_key[lane][other];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 4'b0000;
    end else begin
      plan_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] first_previous;
      logic [1:0] first_lane;
      first_previous = 2'd0;
      first_lane = 2'd0;
      for (int other = 3; other >= 0; other--) begin
        if (previous_match[lane][other]) begin
          first_previous = 2'(other);
        end
      end
      if (lane_match[lane][1]) begin
        first_lane = 2'd1;
      end else if (lane_match[lane][3]) begin
        first_lane = 2'd3;
      end else begin
        first_lane = 2'd0;
      end
      if (!lane_valid[lane]) begin
        plan[lane] <= PLAN_NONE;
      end else if (lane_hit[lane]) begin
        plan[lane] <= PLAN_TABLE;
      end else if (match_any[lane]) begin
        plan[lane] <= PLAN_ENTRY;
      end else if (|previous_match[lane]) begin
        plan[lane] <= PLAN_PREVIOUS;
      end else if (|lane_match[lane]) begin
        plan[lane] <= PLAN_LANE;
      end else begin
        plan[lane] <= PLAN_NEW;
      end
      plan_lane[lane] <= (|previous_match[lane]) ? first_previous : first_lane;
      plan_index[lane] <= encode(match_first[lane]);
      plan_onehot[lane] <= match_first[lane];
      plan_learned[lane] <= lane[0] && |(match_first[lane] & live_pending);
      plan_key[lane] <= lane_key[lane];
      plan_set[lane] <= lane_set[lane];
      plan_way[lane] <= lane_way[lane];
      plan_port[lane] <= lane_port[lane];
      plan_static[lane] <= lane_static[lane];
      plan_seen[lane] <= lane_seen[lane];
    end
    plan_inport <= lane_inport;
    plan_packets <= {lane_valid[2], lane_valid[0]};
  end

  // Compare the source ports with the ingress ports here, so that stage 6
  // only chooses between the move and the refresh. A found entry's port
  // holds still into stage 6, because fills write only pending entries.
  always_ff @(posedge clk) begin
    for (int packet = 0; packet < 2; packet++) begin
      plan_table_differs[packet] <= lane_port[2*packet+1] != lane_inport[packet];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        plan_entry_differs[packet][entry] <= fill_port[entry] != lane_inport[packet];
      end
    end
  end

  // Find free entries, one bank per lane
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] bank_mask [4];
  logic [ENTRIES-1:0] match_free [4];
  logic [3:0] bank_has_one;
  logic [3:0] bank_has_two;
  logic [INDEX-1:0] free_index [4];

  assign free = ~used;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [ENTRIES-1:0] bank_free;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        bank_mask[bank][entry] = entry / BANK == bank;
      end
      bank_free = free & bank_mask[bank];
      match_free[bank] = lowest(bank_free);
      bank_has_one[bank] = |bank_free;
      bank_has_two[bank] = |(bank_free & ~match_free[bank]);
      free_index[bank] = encode(match_free[bank]);
    end
  end

  // The head takes its bank's entry first; a new miss keeps one entry spare.
  // A head lane whose own head entry was poisoned arms that entry again, so
  // the head never holds two entries of a bank.
  logic [3:0] head_take;
  logic [3:0] head_new;
  logic [3:0] allocate;
  logic [ENTRIES-1:0] head_target [4];

  // An entry that is being installed is armed only once the install has
  // seen its poison and let it go
  logic [3:0] rearm_ready;

  assign head_new = head_request & ~head_rearm & bank_has_one;
  assign head_take = (head_request & head_rearm & rearm_ready) | head_new;
  assign head_grant = head_take;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rearm_ready[lane] = !installing[ENTRY_BITS'(head_current[lane])];
      head_index[lane] = head_rearm[lane] ? head_current[lane] : free_index[lane];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head_target[lane][entry] = head_rearm[lane] ? head_current[lane] == INDEX'(entry) : match_free[lane][entry];
      end
      allocate[lane] = plan_valid[lane] && plan[lane] == PLAN_NEW && bank_has_two[lane] && !head_new[lane];
    end
  end

  // Remember the entries of the beat ahead
  logic [3:0] previous_allocated;
  logic [INDEX-1:0] previous_index [4];
  logic [ENTRIES-1:0] previous_onehot [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_allocated <= 4'b0000;
    end else begin
      previous_allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    previous_index <= free_index;
    previous_onehot <= match_free;
  end

  // Choose the entry of each lane
  logic [3:0] attach;
  logic [INDEX-1:0] target [4];
  logic [ENTRIES-1:0] target_onehot [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      attach[lane] = 1'b0;
      target[lane] = plan_index[lane];
      target_onehot[lane] = plan_onehot[lane];
      if (plan_valid[lane]) begin
        case (plan[lane])
          PLAN_ENTRY: begin
            attach[lane] = 1'b1;
          end
          PLAN_NEW: begin
            attach[lane] = allocate[lane];
            target[lane] = free_index[lane];
            target_onehot[lane] = match_free[lane];
          end
          PLAN_LANE: begin
            attach[lane] = allocate[plan_lane[lane]];
            target[lane] = free_index[plan_lane[lane]];
            target_onehot[lane] = match_free[plan_lane[lane]];
          end
          PLAN_PREVIOUS: begin
            attach[lane] = previous_allocated[plan_lane[lane]];
            target[lane] = previous_index[plan_lane[lane]];
            target_onehot[lane] = previous_onehot[plan_lane[lane]];
          end
          default: begin
            attach[lane] = 1'b0;
          end
        endcase
      end
    end
  end

  // Count new waiters a cycle later; until then the reference holds the entry
  logic [ENTRIES-1:0] attach_held [4];
  logic [ENTRIES-1:0] attach_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        attach_held[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        attach_held[lane] <= attach[lane] ? target_onehot[lane] : '0;
      end
    end
  end

  assign attach_pending = attach_held[0] | attach_held[1] | attach_held[2] | attach_held[3];

  // Read the reply of a found entry
  logic [ENTRIES-1:0] entry_seen;
  logic [3:0] reply_found;
  logic [3:0] reply_static;
  logic [3:0] reply_seen;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      reply_found[lane] = plan[lane] == PLAN_ENTRY && !plan_learned[lane] && |(plan_onehot[lane] & fill_found);
      reply_static[lane] = |(plan_onehot[lane] & fill_static);
      reply_seen[lane] = |(plan_onehot[lane] & entry_seen);
    end
  end

  // Choose each packet's move or refresh. Admission at the pipe keeps room
  // in the side queue for two requests of every beat in flight, so neither
  // is ever refused.
  logic [1:0] want_move;
  logic [1:0] want_refresh;
  logic [1:0] side_refresh;
  logic [1:0] side_from_entry;
  logic [INDEX-1:0] side_entry [2];

  always_comb begin
    want_move = 2'b00;
    want_refresh = 2'b00;
    for (int packet = 0; packet < 2; packet++) begin
      if (plan_valid[2*packet+1] && plan[2*packet+1] == PLAN_TABLE) begin
        want_move[packet] = !plan_static[2*packet+1] && plan_table_differs[packet];
        want_refresh[packet] = refresh_enable && !plan_static[2*packet+1] && !plan_seen[2*packet+1];
      end
      if (plan_valid[2*packet+1] && reply_found[2*packet+1]) begin
        want_move[packet] = !reply_static[2*packet+1] && |(plan_onehot[2*packet+1] & plan_entry_differs[packet]);
        want_refresh[packet] = refresh_enable && !reply_static[2*packet+1] && !reply_seen[2*packet+1];
      end
    end
  end

  // Register the requests; they join the side queue a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 2'b00;
    end else begin
      side_valid <= want_move | want_refresh;
    end
  end

  always_ff @(posedge clk) begin
    for (int packet = 0; packet < 2; packet++) begin
      side_msg[packet].kind <= want_move[packet] ? REQ_MOVE : REQ_REFRESH;
      side_msg[packet].key <= plan_key[2*packet+1];
      side_msg[packet].port <= plan_inport[packet];
      side_msg[packet].tag <= '0;
      seen_set[packet] <= plan_set[2*packet+1];
      seen_way[packet] <= plan_way[2*packet+1];
      side_refresh[packet] <= !want_move[packet];
      side_from_entry[packet] <= plan[2*packet+1] != PLAN_TABLE;
      side_entry[packet] <= plan_index[2*packet+1];
    end
  end

  assign seen_mark = side_valid & side_refresh & ~side_from_entry;

  // Found entries that answer source lookups refresh once per age period too
  always_ff @(posedge clk) begin
    if (!rst_n || age_tick) begin
      entry_seen <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate_entry[entry]) begin
          entry_seen[entry] <= allocate_head[entry] ? head_source[entry/BANK] : entry / BANK % 2 == 1;
        end else begin
          for (int packet = 0; packet < 2; packet++) begin
            if (side_valid[packet] && side_refresh[packet] && side_from_entry[packet]
                && side_entry[packet] == INDEX'(entry)) begin
              entry_seen[entry] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Write the result queue, converting held hits
  assign write_valid = |plan_valid;
  assign write_packets = plan_packets;
  assign write_inport = plan_inport;
  assign write_key = plan_key;
  assign write_set = plan_set;
  assign write_way = plan_way;
  assign write_port = plan_port;

  logic [3:0] converted;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      converted[lane] = convert && plan_set[lane] == convert_set && convert_ways[plan_way[lane]];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic moved_now;
      moved_now = lane[0] && want_move[lane/2];
      write_index[lane] = target[lane];
      write_moved[lane] = moved_now;
      // A hit that an invalidation turns into a refetch asks again as a
      // plain lookup, so that a packet taken before a move never moves the
      // station back
      write_learned[lane] = moved_now || plan_learned[lane]
                            || (lane[0] && attach[lane] && plan[lane] != PLAN_ENTRY)
                            || (plan[lane] == PLAN_TABLE && converted[lane]);
      lookup_miss[lane] = plan_valid[lane] && plan[lane] != PLAN_TABLE;
      if (!plan_valid[lane]) begin
        write_mode[lane] = MODE_NONE;
      end else if (plan[lane] == PLAN_TABLE) begin
        if (converted[lane]) begin
          write_mode[lane] = MODE_REFETCH;
        end else begin
          write_mode[lane] = MODE_TABLE;
        end
      end else if (attach[lane]) begin
        write_mode[lane] = MODE_ENTRY;
      end else begin
        write_mode[lane] = MODE_REFETCH;
      end
    end
  end

  always_comb begin
    named_ways = 8'h00;
    for (int lane = 0; lane < 4; lane++) begin
      if (plan_valid[lane] && plan[lane] == PLAN_TABLE && plan_set[lane] == named_set) begin
        named_ways[plan_way[lane]] = 1'b1;
      end
    end
  end

  // Collect the references of stage 6
  logic [ENTRIES-1:0] stage_reference;

  always_comb begin
    stage_reference = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (plan_valid[lane] && plan[lane] == PLAN_ENTRY) begin
        stage_reference = stage_reference | plan_onehot[lane];
      end
    end
  end

  // Give up an idle found entry that will not be installed when a new miss
  // finds its bank short
  logic [ENTRIES-1:0] give_up;

  always_comb begin
    give_up = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [ENTRIES-1:0] idle;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        idle[entry] = bank_mask[bank][entry] && live_found[entry] && waiters[entry] == 8'd0
                      && (no_install[entry] || !install_enable)
                      && !installing[entry] && !stage_reference[entry] && !attach_pending[entry];
      end
      if (plan_valid[bank] && plan[bank] == PLAN_NEW && !allocate[bank]) begin
        give_up = give_up | lowest(idle);
      end
    end
  end

  // Send head entries first, then take turns among the others. The choice
  // is made a cycle ahead so that the message comes from registers.
  logic [ENTRIES-1:0] unsent;
  logic [ENTRIES-1:0] unsent_private;
  logic [ENTRIES-1:0] rotate_mask;
  logic [ENTRIES-1:0] send_next;
  logic [ENTRIES-1:0] send_onehot;
  logic [INDEX-1:0] send_index;
  logic [INDEX-1:0] rotate_pointer;

  assign unsent = used & pending & ~sent & ~(send_take ? send_onehot : '0);
  assign unsent_private = unsent & private_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rotate_mask[entry] = INDEX'(entry) >= rotate_pointer;
    end
    if (|unsent_private) begin
      send_next = lowest(unsent_private);
    end else if (|(unsent & rotate_mask)) begin
      send_next = lowest(unsent & rotate_mask);
    end else begin
      send_next = lowest(unsent);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_onehot <= '0;
      rotate_pointer <= '0;
    end else begin
      send_valid <= |unsent;
      send_onehot <= send_next;
      if (send_take) begin
        rotate_pointer <= send_index == INDEX'(ENTRIES - 1) ? '0 : send_index + INDEX'(1);
      end
    end
  end

  // Select by the one-hot choice, which is shallower than by its index
  assign send_index = encode(send_onehot);

  always_comb begin
    logic is_source;
    logic [KEY_BITS-1:0] send_key;
    logic [PORT_BITS-1:0] send_port;
    is_source = 1'b0;
    send_key = '0;
    send_port = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (send_onehot[entry]) begin
        is_source = is_source | source[entry];
        send_key = send_key | key[entry];
        send_port = send_port | inport[entry];
      end
    end
    send_msg.kind = is_source ? REQ_SOURCE : REQ_LOOKUP;
    send_msg.key = send_key;
    send_msg.port = is_source ? send_port : '0;
    send_msg.tag = send_index;
  end

  // Install candidate, chosen a cycle ahead and taken only if still good
  logic [ENTRIES-1:0] installable;
  logic [ENTRIES-1:0] install_onehot;
  logic [INDEX-1:0] installing_index;
  logic [INDEX-1:0] install_index;

  // Head entries are installed too, since the lookups that could not get an
  // entry of their own are the ones that reach the head
  assign installable = used & ~pending & fill_found & ~poison & ~retired & ~installing & ~no_install;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_onehot <= '0;
    end else begin
      install_onehot <= install_enable ? lowest(installable) : '0;
    end
  end

  assign install_index = encode(install_onehot);
  // A head entry may be released in the very cycle it would be taken
  assign install_ready = |(install_onehot & installable & ~release_entry);

  always_comb begin
    install_tag = '0;
    install_set = '0;
    install_port = '0;
    install_static = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (install_onehot[entry]) begin
        install_tag = install_tag | key[entry][KEY_BITS-1:KEY_BITS-CACHE_TAG_BITS];
        install_set = install_set | set[entry];
        install_port = install_port | fill_port[entry];
        install_static = install_static | fill_static[entry];
      end
    end
  end

  // The poison of the installing entry is seen one cycle late; the install
  // waits out each invalidation and two cycles more before its way is made valid
  always_ff @(posedge clk) begin
    if (install_begin) begin
      installing_index <= install_index;
    end
    install_poisoned <= poison[ENTRY_BITS'(installing_index)];
  end

  // Match the invalidation. Its key passes lane 0 in the slot that reads its
  // set, so the lookup comparators serve it too.
  logic [ENTRIES-1:0] inv_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic hit;
      hit = inv_by_set ? set[entry] == inv_set : equal[0][entry];
      inv_match[entry] = inv_valid && used[entry] && hit && (sent[entry] || !pending[entry]);
    end
  end

  // Update the entries
  logic [ENTRIES-1:0] allocate_entry;
  logic [ENTRIES-1:0] allocate_head;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      allocate_head[entry] = head_take[entry/BANK] && head_target[entry/BANK][entry];
      allocate_entry[entry] = allocate_head[entry] || (allocate[entry/BANK] && match_free[entry/BANK][entry]);
      release_entry[entry] = used[entry] && !pending[entry] && waiters[entry] == 8'd0
                             && !stage_reference[entry] && !attach_pending[entry] && !installing[entry]
                             && (poison[entry] || private_entry[entry] || !fill_found[entry] || retired[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      pending <= '0;
      sent <= '0;
      private_entry <= '0;
      poison <= '0;
      retired <= '0;
      installing <= '0;
      no_install <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        waiters[entry] <= 8'd0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [2:0] added;
        logic [7:0] removed;
        added = 3'd0;
        removed = answered_onehot[entry] ? answered_count : 8'd0;
        for (int lane = 0; lane < 4; lane++) begin
          if (attach_held[lane][entry]) begin
            added = added + 3'd1;
          end
          if (head_release[lane] && head_release_index[lane] == INDEX'(entry)) begin
            removed = removed + 8'd1;
          end
        end
        if (allocate_entry[entry]) begin
          used[entry] <= 1'b1;
          pending[entry] <= 1'b1;
          sent[entry] <= 1'b0;
          private_entry[entry] <= allocate_head[entry];
          poison[entry] <= 1'b0;
          retired[entry] <= 1'b0;
          installing[entry] <= 1'b0;
          no_install[entry] <= 1'b0;
          waiters[entry] <= allocate_head[entry] ? 8'd1 : 8'd0;
        end else begin
          waiters[entry] <= waiters[entry] + 8'(added) - removed;
          if (release_entry[entry]) begin
            used[entry] <= 1'b0;
          end
          if (fill_valid && fill_msg.tag == INDEX'(entry)) begin
            pending[entry] <= 1'b0;
          end
          if (send_take && send_onehot[entry]) begin
            sent[entry] <= 1'b1;
          end
          if (inv_match[entry]) begin
            poison[entry] <= 1'b1;
          end
          if (give_up[entry]) begin
            retired[entry] <= 1'b1;
          end
          if (install_begin && install_onehot[entry]) begin
            installing[entry] <= 1'b1;
          end
          if ((install_done || install_skip) && installing_index == INDEX'(entry)) begin
            installing[entry] <= 1'b0;
          end
          if (install_done && installing_index == INDEX'(entry)) begin
            retired[entry] <= 1'b1;
          end
          if (install_skip && installing_index == INDEX'(entry)) begin
            no_install[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Let a fill answer its queued waiters in the next cycle, unless the entry
  // is poisoned or an invalidation is in progress, whose conversion would
  // miss them. The count of answered lanes comes back two cycles later.
  logic [ENTRIES-1:0] fill_onehot;
  logic answer_ready;
  logic [ENTRIES-1:0] answer_onehot;
  logic [ENTRIES-1:0] answering_onehot;
  logic [ENTRIES-1:0] answered_onehot;
  logic [7:0] answered_count;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_onehot[entry] = fill_valid && fill_msg.tag == INDEX'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ready <= 1'b0;
      answering_onehot <= '0;
      answered_onehot <= '0;
    end else begin
      answer_ready <= |(fill_onehot & used & pending & ~poison);
      answering_onehot <= answer_valid ? answer_onehot : '0;
      answered_onehot <= answering_onehot;
    end
  end

  always_ff @(posedge clk) begin
    answer_onehot <= fill_onehot;
    answer_entry <= fill_msg.tag;
    answer_found <= fill_msg.found;
    answer_port <= fill_msg.port;
    answer_moved <= |(fill_onehot & source) && fill_msg.moved;
    answer_source <= |(fill_onehot & source);
    answered_count <= answer_count;
  end

  assign answer_valid = answer_ready && !(|(answer_onehot & poison)) && !answer_block;

  // Store the fill
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate_entry[entry]) begin
        fill_found[entry] <= 1'b0;
        fill_moved[entry] <= 1'b0;
      end else if (fill_valid && fill_msg.tag == INDEX'(entry) && pending[entry]) begin
        fill_found[entry] <= fill_msg.found;
        fill_port[entry] <= fill_msg.port;
        fill_static[entry] <= fill_msg.is_static;
        fill_moved[entry] <= fill_msg.moved;
      end
    end
  end

  // Store key and request fields behind a clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int LANE = entry / BANK;
    logic gated_clk;
    logic [KEY_BITS-1:0] stored_key;
    logic [CACHE_SET_BITS-1:0] stored_set;
    logic stored_source;
    logic [PORT_BITS-1:0] stored_inport;
    logic [CACHE_SET_BITS-1:0] head_set;

    assign head_set = CACHE_SET_BITS'(key_index(head_key[LANE]));

    fdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate_entry[entry]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (allocate_head[entry]) begin
        stored_key <= head_key[LANE];
        stored_set <= head_set;
        stored_source <= head_source[LANE];
        stored_inport <= head_inport[LANE];
      end else begin
        stored_key <= plan_key[LANE];
        stored_set <= plan_set[LANE];
        stored_source <= LANE % 2 == 1;
        stored_inport <= plan_inport[LANE/2];
      end
    end

    assign key[entry] = stored_key;
    assign set[entry] = stored_set;
    assign source[entry] = stored_source;
    assign inport[entry] = stored_inport;
  end

endmodule
