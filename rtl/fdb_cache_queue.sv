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
  input  logic [3:0]                head_grant,
  input  logic [MCAM_TAG_BITS-1:0]  head_index [4],
  output logic [3:0]                head_release,
  output logic [MCAM_TAG_BITS-1:0]  head_release_index [4],
  input  logic [MCAM_ENTRIES-1:0]   entry_pending,
  input  logic [MCAM_ENTRIES-1:0]   entry_poison,
  input  logic [MCAM_ENTRIES-1:0]   entry_found,
  input  logic [MCAM_ENTRIES-1:0]   entry_moved,
  input  logic [MCAM_ENTRIES-1:0]   entry_source,
  input  logic [PORT_BITS-1:0]      entry_port [MCAM_ENTRIES],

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

  localparam int DEPTH = 32;
  localparam int POINTER = 5;

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_TABLE = 2'd1;
  localparam logic [1:0] MODE_ENTRY = 2'd2;
  localparam logic [1:0] MODE_REFETCH = 2'd3;

  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0] count;

  // Beat payload, written once
  logic [1:0] packets [DEPTH];
  logic [PORT_BITS-1:0] inport [DEPTH][2];
  logic [KEY_BITS-1:0] key [DEPTH][4];
  logic [CACHE_SET_BITS-1:0] set [DEPTH][4];
  logic [2:0] way [DEPTH][4];
  logic [PORT_BITS-1:0] port [DEPTH][4];

  // Lane state, changed at the head and by invalidations
  logic [1:0] mode [DEPTH][4];
  logic [MCAM_TAG_BITS-1:0] index [DEPTH][4];
  logic [3:0] learned [DEPTH];
  logic [3:0] moved [DEPTH];

  // Write the payload behind a clock gate per beat
  for (genvar beat = 0; beat < DEPTH; beat++) begin : g_beat
    logic gated_clk;
    logic enable;
    logic [1:0] beat_packets;
    logic [PORT_BITS-1:0] beat_inport [2];
    logic [KEY_BITS-1:0] beat_key [4];
    logic [CACHE_SET_BITS-1:0] beat_set [4];
    logic [2:0] beat_way [4];
    logic [PORT_BITS-1:0] beat_port [4];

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
      beat_key <= write_key;
      beat_set <= write_set;
      beat_way <= write_way;
      beat_port <= write_port;
    end

    assign packets[beat] = beat_packets;
    assign inport[beat] = beat_inport;
    assign key[beat] = beat_key;
    assign set[beat] = beat_set;
    assign way[beat] = beat_way;
    assign port[beat] = beat_port;
  end

  // Head beat
  logic [1:0] head_packets;
  logic [PORT_BITS-1:0] head_packet_inport [2];
  logic [PORT_BITS-1:0] head_port [4];
  logic [1:0] head_mode [4];
  logic [MCAM_TAG_BITS-1:0] head_entry [4];
  logic [3:0] head_learned;
  logic [3:0] head_moved;
  logic head_valid;

  assign head_valid = count != '0;
  assign head_packets = packets[head];
  assign head_packet_inport = inport[head];
  assign head_key = key[head];
  assign head_port = port[head];
  assign head_mode = mode[head];
  assign head_entry = index[head];
  assign head_learned = learned[head];
  assign head_moved = moved[head];

  // Resolve each lane of the head beat
  logic [3:0] lane_wait;
  logic [3:0] lane_found;
  logic [PORT_BITS-1:0] lane_port [4];
  logic [1:0] packet_moved;
  logic [3:0] carry_moved;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [MCAM_TAG_BITS-1:0] entry;
      entry = head_entry[lane];
      head_inport[lane] = head_packet_inport[lane/2];
      head_source[lane] = lane[0] && !head_learned[lane];
      head_request[lane] = 1'b0;
      lane_wait[lane] = 1'b0;
      lane_found[lane] = 1'b0;
      lane_port[lane] = '0;
      carry_moved[lane] = 1'b0;
      case (head_mode[lane])
        MODE_TABLE: begin
          lane_found[lane] = 1'b1;
          lane_port[lane] = head_port[lane];
        end
        MODE_ENTRY: begin
          if (entry_pending[entry]) begin
            lane_wait[lane] = 1'b1;
          end else if (entry_poison[entry]) begin
            lane_wait[lane] = 1'b1;
            head_request[lane] = head_valid;
            carry_moved[lane] = lane[0] && head_learned[lane] && entry_source[entry] && entry_moved[entry];
          end else begin
            lane_found[lane] = entry_found[entry];
            lane_port[lane] = entry_found[entry] ? entry_port[entry] : '0;
            carry_moved[lane] = lane[0] && head_learned[lane] && entry_source[entry] && entry_moved[entry];
          end
        end
        MODE_REFETCH: begin
          lane_wait[lane] = 1'b1;
          head_request[lane] = head_valid;
        end
        default: begin
          lane_found[lane] = 1'b0;
        end
      endcase
    end
    for (int packet = 0; packet < 2; packet++) begin
      logic differs;
      differs = lane_port[2*packet+1] != head_packet_inport[packet];
      packet_moved[packet] = head_moved[2*packet+1] || carry_moved[2*packet+1]
                             || (lane_found[2*packet+1] && differs);
    end
  end

  // Release the beat into the output register
  logic output_free;

  assign output_free = rsp_valid == 2'b00 || rsp_ready;
  assign pop = head_valid && lane_wait == 4'b0000 && !hold && output_free;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_release[lane] = head_mode[lane] == MODE_ENTRY && (pop || (head_request[lane] && head_grant[lane]));
      head_release_index[lane] = head_entry[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 2'b00;
    end else if (pop) begin
      rsp_valid <= head_packets;
    end else if (rsp_ready) begin
      rsp_valid <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rsp_port <= {lane_port[2], lane_port[0]};
      rsp_hit <= {lane_found[2], lane_found[0]};
      rsp_src_known <= {lane_found[3], lane_found[1]};
      rsp_moved <= packet_moved;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        tail <= tail + POINTER'(1);
      end
      if (pop) begin
        head <= head + POINTER'(1);
      end
      count <= count + (POINTER+1)'(write_valid) - (POINTER+1)'(pop);
    end
  end

  // Lane state updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int beat = 0; beat < DEPTH; beat++) begin
        for (int lane = 0; lane < 4; lane++) begin
          mode[beat][lane] <= MODE_NONE;
        end
      end
    end else begin
      for (int beat = 0; beat < DEPTH; beat++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_valid && tail == POINTER'(beat)) begin
            mode[beat][lane] <= write_mode[lane];
          end else if (convert && mode[beat][lane] == MODE_TABLE && set[beat][lane] == convert_set
                       && convert_ways[way[beat][lane]]) begin
            mode[beat][lane] <= MODE_REFETCH;
          end else if (head == POINTER'(beat) && head_request[lane] && head_grant[lane]) begin
            mode[beat][lane] <= MODE_ENTRY;
          end else if (head == POINTER'(beat) && pop) begin
            mode[beat][lane] <= MODE_NONE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < DEPTH; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_valid && tail == POINTER'(beat)) begin
          index[beat][lane] <= write_index[lane];
          learned[beat][lane] <= write_learned[lane];
          moved[beat][lane] <= write_moved[lane];
        end else if (head == POINTER'(beat) && head_request[lane] && head_grant[lane]) begin
          index[beat][lane] <= head_index[lane];
          learned[beat][lane] <= learned[beat][lane] || head_source[lane];
          moved[beat][lane] <= moved[beat][lane] || carry_moved[lane];
        end
      end
    end
  end

  // Ways named by queued hits
  always_comb begin
    named_ways = 8'h00;
    for (int beat = 0; beat < DEPTH; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mode[beat][lane] == MODE_TABLE && set[beat][lane] == named_set) begin
          named_ways[way[beat][lane]] = 1'b1;
        end
      end
    end
  end

endmodule
