// Cache result queue

module fdb_cache_queue
  import fdb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Stage 6 write
  input  logic                      write_valid,
  input  logic [1:0]                write_packets,
  input  logic [PORT_BITS-1:0]      write_inport [2],
  input  logic [1:0]                write_mode [4],
  input  logic [MCAM_TAG_BITS-1:0]  write_index [4],
  input  logic [3:0]                write_learned,
  input  logic [3:0]                write_moved,
  input  logic [KEY_BITS-1:0]       write_key [4],
  input  logic [CACHE_SET_BITS-1:0] write_set [4],
  input  logic [2:0]                write_way [4],
  input  logic [PORT_BITS-1:0]      write_port [4],

  // Ways named by queued hits
  input  logic [CACHE_SET_BITS-1:0] named_set,
  output logic [7:0]                named_ways,

  // Conversion of held hits after an invalidation
  input  logic                      hold,
  input  logic                      convert,
  input  logic [CACHE_SET_BITS-1:0] convert_set,
  input  logic [7:0]                convert_ways,

  // Miss CAM at the head
  output logic [3:0]                head_request,
  output logic [KEY_BITS-1:0]       head_key [4],
  output logic [3:0]                head_source,
  output logic [PORT_BITS-1:0]      head_inport [4],
  output logic [3:0]                head_rearm,
  output logic [MCAM_TAG_BITS-1:0]  head_current [4],
  input  logic [3:0]                head_grant,
  input  logic [MCAM_TAG_BITS-1:0]  head_index [4],
  output logic [3:0]                head_release,
  output logic [MCAM_TAG_BITS-1:0]  head_release_index [4],
  input  logic [MCAM_ENTRIES-1:0]   entry_pending,
  input  logic [MCAM_ENTRIES-1:0]   entry_poison,
  input  logic [MCAM_ENTRIES-1:0]   entry_found,
  input  logic [MCAM_ENTRIES-1:0]   entry_moved,
  input  logic [MCAM_ENTRIES-1:0]   entry_source,
  input  logic [MCAM_ENTRIES-1:0]   entry_private,
  input  logic [PORT_BITS-1:0]      entry_port [MCAM_ENTRIES],

  // Fill answering the lanes that wait on its entry
  input  logic                      answer_valid,
  input  logic [MCAM_TAG_BITS-1:0]  answer_entry,
  input  logic                      answer_found,
  input  logic [PORT_BITS-1:0]      answer_port,
  input  logic                      answer_moved,
  input  logic                      answer_source,
  output logic [7:0]                answer_count,

  // Beats leaving the queue
  output logic                      pop,

  // Result port
  output logic [1:0]                rsp_valid,
  input  logic                      rsp_ready,
  output logic [2*PORT_BITS-1:0]    rsp_port,
  output logic [1:0]                rsp_hit,
  output logic [1:0]                rsp_src_known,
  output logic [1:0]                rsp_moved
);

  localparam int DEPTH = 30;
  localparam int POINTER = 5;
  localparam int ENTRY_BITS = $clog2(MCAM_ENTRIES);

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_TABLE = 2'd1;
  localparam logic [1:0] MODE_ENTRY = 2'd2;
  localparam logic [1:0] MODE_REFETCH = 2'd3;

  // Two head slots take turns as the head, and a ring of 30 holds the
  // beats behind them. A freed slot is refilled on the next edge from
  // registered state, so the late result port ready only moves the turn
  // and the output register.
  logic [POINTER-1:0] first;
  logic [POINTER-1:0] tail;
  logic [POINTER-1:0] stored;
  logic [DEPTH-1:0] occupied;

  // Hold the ring payload
  logic [1:0] packets [DEPTH];
  logic [PORT_BITS-1:0] inport [DEPTH][2];
  logic [VLAN_BITS-1:0] vlan [DEPTH][2];
  logic [MAC_BITS-1:CACHE_SET_BITS] mac [DEPTH][4];
  logic [CACHE_SET_BITS-1:0] set [DEPTH][4];
  logic [2:0] way [DEPTH][4];

  // Ring lane state, changed by invalidations and answers. A lane in table
  // mode holds its answer; exact marks a table hit whose way is known.
  // unknown marks a source lane whose own source lookup found no entry, so
  // that it reports src_known 0 whatever a later refetch finds.
  logic [PORT_BITS-1:0] port [DEPTH][4];
  logic [3:0] found [DEPTH];
  logic [3:0] exact [DEPTH];
  logic [1:0] mode [DEPTH][4];
  logic [ENTRY_BITS-1:0] index [DEPTH][4];
  logic [3:0] learned [DEPTH];
  logic [3:0] moved [DEPTH];
  logic [3:0] unknown [DEPTH];

  // Hold the head slots
  logic current;
  logic [1:0] slot_valid;
  logic [1:0] slot_packets [2];
  logic [PORT_BITS-1:0] slot_inport [2][2];
  logic [VLAN_BITS-1:0] slot_vlan [2][2];
  logic [MAC_BITS-1:CACHE_SET_BITS] slot_mac [2][4];
  logic [CACHE_SET_BITS-1:0] slot_set [2][4];
  logic [2:0] slot_way [2][4];
  logic [PORT_BITS-1:0] slot_port [2][4];
  logic [3:0] slot_found [2];
  logic [3:0] slot_exact [2];
  logic [1:0] slot_mode [2][4];
  logic [ENTRY_BITS-1:0] slot_entry [2][4];
  logic [3:0] slot_learned [2];
  logic [3:0] slot_moved [2];
  logic [3:0] slot_unknown [2];

  // Fill a free slot from the ring, or from stage 6 when the ring is empty.
  // ring_source is a registered copy of stored != 0, since it steers every
  // slot input.
  logic ring_source;
  logic slot_free;
  logic target;
  logic from_ring;
  logic to_slot;
  logic store;
  logic [POINTER-1:0] first_next;
  logic [POINTER-1:0] tail_next;

  assign slot_free = !slot_valid[current] || !slot_valid[!current];
  assign target = slot_valid[current] ? !current : current;
  assign from_ring = ring_source && slot_free;
  assign to_slot = write_valid && !ring_source && slot_free;
  assign store = write_valid && !to_slot;
  assign first_next = first == POINTER'(DEPTH - 1) ? '0 : first + POINTER'(1);
  assign tail_next = tail == POINTER'(DEPTH - 1) ? '0 : tail + POINTER'(1);

  // Write the ring payload behind a clock gate per beat
  for (genvar beat = 0; beat < DEPTH; beat++) begin : g_beat
    logic gated_clk;
    logic enable;
    logic [1:0] beat_packets;
    logic [PORT_BITS-1:0] beat_inport [2];
    logic [VLAN_BITS-1:0] beat_vlan [2];
    logic [MAC_BITS-1:CACHE_SET_BITS] beat_mac [4];
    logic [CACHE_SET_BITS-1:0] beat_set [4];
    logic [2:0] beat_way [4];

    assign enable = write_valid && tail == POINTER'(beat);

    fdb_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat_packets <= write_packets;
      beat_inport <= write_inport;
      beat_vlan[0] <= write_key[0][KEY_BITS-1:MAC_BITS];
      beat_vlan[1] <= write_key[2][KEY_BITS-1:MAC_BITS];
      for (int lane = 0; lane < 4; lane++) begin
        beat_mac[lane] <= write_key[lane][MAC_BITS-1:CACHE_SET_BITS];
      end
      beat_set <= write_set;
      beat_way <= write_way;
    end

    assign packets[beat] = beat_packets;
    assign inport[beat] = beat_inport;
    assign vlan[beat] = beat_vlan;
    assign mac[beat] = beat_mac;
    assign set[beat] = beat_set;
    assign way[beat] = beat_way;
  end

  // Select the head beat
  logic head_valid;
  logic [1:0] head_packets;
  logic [PORT_BITS-1:0] head_packet_inport [2];
  logic [1:0] head_mode [4];
  logic [MCAM_TAG_BITS-1:0] head_entry [4];
  logic [PORT_BITS-1:0] head_port [4];
  logic [3:0] head_found;
  logic [3:0] head_learned;
  logic [3:0] head_moved;
  logic [3:0] head_unknown;

  assign head_valid = slot_valid[current];
  assign head_packets = slot_packets[current];
  assign head_packet_inport = slot_inport[current];
  // Rebuild the head keys. Both lookups of a packet share its VLAN, and the
  // low six key bits are not stored, because the set is the same bits
  // XORed with the fold of the upper bits, which are stored.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [CACHE_TAG_BITS-1:0] tag;
      logic [CACHE_SET_BITS-1:0] fold;
      tag = {slot_vlan[current][lane/2], slot_mac[current][lane]};
      fold = CACHE_SET_BITS'(key_index({tag, CACHE_SET_BITS'(0)}));
      head_key[lane] = {tag, slot_set[current][lane] ^ fold};
    end
  end
  assign head_mode = slot_mode[current];
  // Entry indexes are held at the width of the miss-CAM depth
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_entry[lane] = MCAM_TAG_BITS'(slot_entry[current][lane]);
    end
  end
  assign head_port = slot_port[current];
  assign head_found = slot_found[current];
  assign head_learned = slot_learned[current];
  assign head_moved = slot_moved[current];
  assign head_unknown = slot_unknown[current];

  // Resolve each lane of the head beat
  logic [3:0] lane_wait;
  logic [3:0] refetch;
  logic [3:0] rearm;
  logic [3:0] lane_found;
  logic [PORT_BITS-1:0] lane_port [4];
  logic [1:0] packet_moved;
  logic [3:0] carry_moved;
  logic [3:0] carry_unknown;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry = ENTRY_BITS'(head_entry[lane]);
      head_inport[lane] = head_packet_inport[lane/2];
      head_source[lane] = lane[0] && !head_learned[lane];
      refetch[lane] = 1'b0;
      rearm[lane] = 1'b0;
      lane_wait[lane] = 1'b0;
      lane_found[lane] = 1'b0;
      lane_port[lane] = '0;
      carry_moved[lane] = 1'b0;
      carry_unknown[lane] = 1'b0;
      case (head_mode[lane])
        MODE_TABLE: begin
          lane_found[lane] = head_found[lane];
          lane_port[lane] = head_port[lane];
        end
        MODE_ENTRY: begin
          if (entry_pending[entry]) begin
            lane_wait[lane] = 1'b1;
          end else if (entry_poison[entry]) begin
            lane_wait[lane] = 1'b1;
            refetch[lane] = head_valid;
            rearm[lane] = entry_private[entry];
            carry_moved[lane] = lane[0] && head_learned[lane] && entry_source[entry] && entry_moved[entry];
            carry_unknown[lane] = lane[0] && head_learned[lane] && entry_source[entry] && !entry_found[entry];
          end else begin
            lane_found[lane] = entry_found[entry];
            lane_port[lane] = entry_found[entry] ? entry_port[entry] : '0;
            carry_moved[lane] = lane[0] && head_learned[lane] && entry_source[entry] && entry_moved[entry];
          end
        end
        MODE_REFETCH: begin
          lane_wait[lane] = 1'b1;
          refetch[lane] = head_valid;
        end
        default: begin
          lane_found[lane] = 1'b0;
        end
      endcase
      if (lane[0] && head_unknown[lane]) begin
        lane_found[lane] = 1'b0;
      end
    end
    for (int packet = 0; packet < 2; packet++) begin
      logic differs;
      differs = lane_port[2*packet+1] != head_packet_inport[packet];
      packet_moved[packet] = head_moved[2*packet+1] || carry_moved[2*packet+1]
                             || (lane_found[2*packet+1] && differs);
    end
  end

  // Release the head into the output register
  logic resolved;

  assign resolved = head_valid && lane_wait == 4'b0000 && !hold;
  assign pop = resolved && (rsp_valid == 2'b00 || rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 2'b00;
    end else if (pop) begin
      rsp_valid <= head_packets;
    end else if (rsp_ready) begin
      rsp_valid <= 2'b00;
    end
  end

  // Load the port fields through a clock gate, so that the late result
  // ready reaches one enable rather than every field
  logic rsp_clk;

  fdb_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (pop),
    .test_mode (test_mode),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_port <= {lane_port[2], lane_port[0]};
    rsp_hit <= {lane_found[2], lane_found[0]};
    rsp_src_known <= {lane_found[3], lane_found[1]};
    rsp_moved <= packet_moved;
  end

  // Ask for a head entry one cycle after the lane is seen to need one. A
  // lane that refetches keeps its beat from leaving, so pop needs no say.
  logic [3:0] moved_carried;
  logic [3:0] unknown_carried;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= 4'b0000;
    end else begin
      head_request <= refetch & ~(head_request & head_grant);
    end
  end

  always_ff @(posedge clk) begin
    head_rearm <= rearm;
    head_current <= head_entry;
    moved_carried <= carry_moved;
    unknown_carried <= carry_unknown;
  end

  // Entry references end one cycle after the beat leaves or refetches
  logic [3:0] release_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      release_next[lane] = head_mode[lane] == MODE_ENTRY
                           && (pop || (head_request[lane] && head_grant[lane] && !head_rearm[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_release <= 4'b0000;
    end else begin
      head_release <= release_next;
    end
  end

  always_ff @(posedge clk) begin
    head_release_index <= head_entry;
  end

  // Answer the ring lanes that wait on a filled entry, so that the entry need
  // not wait for their beats to leave. Such a lane converts by set alone. The
  // head slots and a beat moving to one in this cycle keep their references.
  // The count is summed from per-beat counts a cycle later.
  logic [3:0] answer_ring [DEPTH];
  logic [2:0] answer_beat [DEPTH];

  always_comb begin
    for (int beat = 0; beat < DEPTH; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        answer_ring[beat][lane] = answer_valid && occupied[beat] && !(from_ring && first == POINTER'(beat))
                                  && mode[beat][lane] == MODE_ENTRY && MCAM_TAG_BITS'(index[beat][lane]) == answer_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < DEPTH; beat++) begin
      answer_beat[beat] <= 3'(answer_ring[beat][0]) + 3'(answer_ring[beat][1])
                           + 3'(answer_ring[beat][2]) + 3'(answer_ring[beat][3]);
    end
  end

  always_comb begin
    answer_count = 8'd0;
    for (int beat = 0; beat < DEPTH; beat++) begin
      answer_count = answer_count + 8'(answer_beat[beat]);
    end
  end

  // Move the turn and the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      slot_valid <= 2'b00;
      first <= '0;
      tail <= '0;
      stored <= '0;
      ring_source <= 1'b0;
      occupied <= '0;
    end else begin
      if (pop) begin
        current <= !current;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if ((from_ring || to_slot) && target == slot[0]) begin
          slot_valid[slot] <= 1'b1;
        end else if (pop && current == slot[0]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (store) begin
        tail <= tail_next;
      end
      if (from_ring) begin
        first <= first_next;
      end
      stored <= stored + POINTER'(store) - POINTER'(from_ring);
      ring_source <= store || stored > POINTER'(from_ring);
      for (int beat = 0; beat < DEPTH; beat++) begin
        if (store && tail == POINTER'(beat)) begin
          occupied[beat] <= 1'b1;
        end else if (from_ring && first == POINTER'(beat)) begin
          occupied[beat] <= 1'b0;
        end
      end
    end
  end

  // Convert held hits in the beat entering a slot
  logic [1:0] load_mode [4];
  logic [CACHE_SET_BITS-1:0] load_set [4];
  logic [2:0] load_way [4];
  logic [3:0] load_exact;
  logic [3:0] load_learned;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_mode[lane] = ring_source ? mode[first][lane] : write_mode[lane];
      load_set[lane] = ring_source ? set[first][lane] : write_set[lane];
      load_way[lane] = ring_source ? way[first][lane] : write_way[lane];
      load_exact[lane] = ring_source ? exact[first][lane] : 1'b1;
      load_learned[lane] = ring_source ? learned[first][lane] : write_learned[lane];
      if (convert && load_mode[lane] == MODE_TABLE && load_set[lane] == convert_set
          && (!load_exact[lane] || convert_ways[load_way[lane]])) begin
        load_mode[lane] = MODE_REFETCH;
        load_learned[lane] = 1'b1;
      end
    end
  end

  // Load and update the slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      logic load;
      load = (from_ring || to_slot) && target == slot[0];
      for (int lane = 0; lane < 4; lane++) begin
        if (load) begin
          slot_mode[slot][lane] <= load_mode[lane];
          slot_learned[slot][lane] <= load_learned[lane];
        end else if (convert && slot_mode[slot][lane] == MODE_TABLE && slot_set[slot][lane] == convert_set
                     && (!slot_exact[slot][lane] || convert_ways[slot_way[slot][lane]])) begin
          slot_mode[slot][lane] <= MODE_REFETCH;
          slot_learned[slot][lane] <= 1'b1;
        end else if (current == slot[0] && head_request[lane] && head_grant[lane]) begin
          slot_mode[slot][lane] <= MODE_ENTRY;
          slot_learned[slot][lane] <= slot_learned[slot][lane] || head_source[lane];
        end
      end
      if (load && ring_source) begin
        slot_packets[slot] <= packets[first];
        slot_inport[slot] <= inport[first];
        slot_vlan[slot] <= vlan[first];
        slot_mac[slot] <= mac[first];
        slot_set[slot] <= set[first];
        slot_way[slot] <= way[first];
        slot_port[slot] <= port[first];
        slot_found[slot] <= found[first];
        slot_exact[slot] <= exact[first];
        slot_entry[slot] <= index[first];
        slot_moved[slot] <= moved[first];
        slot_unknown[slot] <= unknown[first];
      end else if (load) begin
        slot_packets[slot] <= write_packets;
        slot_inport[slot] <= write_inport;
        slot_vlan[slot][0] <= write_key[0][KEY_BITS-1:MAC_BITS];
        slot_vlan[slot][1] <= write_key[2][KEY_BITS-1:MAC_BITS];
        for (int lane = 0; lane < 4; lane++) begin
          slot_mac[slot][lane] <= write_key[lane][MAC_BITS-1:CACHE_SET_BITS];
        end
        slot_set[slot] <= write_set;
        slot_way[slot] <= write_way;
        slot_port[slot] <= write_port;
        slot_found[slot] <= 4'b1111;
        slot_exact[slot] <= 4'b1111;
        for (int lane = 0; lane < 4; lane++) begin
          slot_entry[slot][lane] <= ENTRY_BITS'(write_index[lane]);
        end
        slot_moved[slot] <= write_moved;
        slot_unknown[slot] <= 4'b0000;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (current == slot[0] && head_request[lane] && head_grant[lane]) begin
            slot_entry[slot][lane] <= ENTRY_BITS'(head_index[lane]);
            slot_moved[slot][lane] <= slot_moved[slot][lane] || moved_carried[lane];
            slot_unknown[slot][lane] <= slot_unknown[slot][lane] || unknown_carried[lane];
          end
        end
      end
    end
  end

  // Ring lane state. Every stage 6 beat is written at the tail; a beat that
  // went straight to a slot leaves its ring slot unoccupied.
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < DEPTH; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_valid && tail == POINTER'(beat)) begin
          mode[beat][lane] <= write_mode[lane];
          port[beat][lane] <= write_port[lane];
          found[beat][lane] <= 1'b1;
          exact[beat][lane] <= 1'b1;
          moved[beat][lane] <= write_moved[lane];
          unknown[beat][lane] <= 1'b0;
          learned[beat][lane] <= write_learned[lane];
        end else if (convert && mode[beat][lane] == MODE_TABLE && set[beat][lane] == convert_set
                     && (!exact[beat][lane] || convert_ways[way[beat][lane]])) begin
          mode[beat][lane] <= MODE_REFETCH;
          learned[beat][lane] <= 1'b1;
        end else if (answer_ring[beat][lane]) begin
          mode[beat][lane] <= MODE_TABLE;
          port[beat][lane] <= answer_found ? answer_port : '0;
          found[beat][lane] <= answer_found;
          exact[beat][lane] <= 1'b0;
          moved[beat][lane] <= moved[beat][lane] || (lane[0] && learned[beat][lane] && answer_moved);
          unknown[beat][lane] <= unknown[beat][lane]
                                 || (lane[0] && learned[beat][lane] && answer_source && !answer_found);
        end
      end
      if (write_valid && tail == POINTER'(beat)) begin
        for (int lane = 0; lane < 4; lane++) begin
          index[beat][lane] <= ENTRY_BITS'(write_index[lane]);
        end
      end
    end
  end

  // Find the ways named by queued hits
  always_comb begin
    named_ways = 8'h00;
    for (int slot = 0; slot < 2; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (slot_valid[slot] && slot_mode[slot][lane] == MODE_TABLE && slot_exact[slot][lane]
            && slot_set[slot][lane] == named_set) begin
          named_ways[slot_way[slot][lane]] = 1'b1;
        end
      end
    end
    for (int beat = 0; beat < DEPTH; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (occupied[beat] && mode[beat][lane] == MODE_TABLE && exact[beat][lane]
            && set[beat][lane] == named_set) begin
          named_ways[way[beat][lane]] = 1'b1;
        end
      end
    end
  end

endmodule
