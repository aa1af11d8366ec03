// Cache install engine

module fdb_cache_install
  import fdb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      inject_arm,
  input  logic                      fill_wait,

  // Entry from the miss CAM
  input  logic                      entry_ready,
  input  logic [CACHE_TAG_BITS-1:0] entry_tag,
  input  logic [CACHE_SET_BITS-1:0] entry_set,
  input  logic [PORT_BITS-1:0]      entry_port,
  input  logic                      entry_static,
  input  logic                      entry_poisoned,
  output logic                      entry_begin,
  output logic                      entry_done,
  output logic                      entry_skip,

  // Hits that name ways of the set
  output logic [CACHE_SET_BITS-1:0] named_set,
  input  logic [7:0]                named_queue,
  input  logic [7:0]                named_stage,
  input  logic [3:0]                result_valid,
  input  logic [3:0]                result_hit,
  input  logic [CACHE_SET_BITS-1:0] result_set [4],
  input  logic [2:0]                result_way [4],
  input  logic [1:0]                read_owner [4],
  input  logic [CACHE_SET_BITS-1:0] read_set [4],
  input  logic [1:0]                compare_owner [4],
  input  logic [CACHE_SET_BITS-1:0] compare_set [4],
  input  logic [511:0]              compare_data [4],

  // Valid bits and victim pointer of the set
  input  logic [7:0]                set_valid,
  input  logic [2:0]                set_pointer,
  output logic                      victim_clear,
  output logic                      victim_fill,
  output logic [2:0]                victim_way,

  // Idle lane slots
  input  logic [3:0]                slot_free,
  output logic [3:0]                slot_take,
  output logic [1:0]                slot_half,
  output logic                      slot_write,
  output logic [255:0]              write_data,

  output logic                      installed
);

  localparam logic [1:0] OWNER_LOOKUP = 2'd1;
  localparam logic [1:0] OWNER_INSTALL = 2'd3;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_NAME = 3'd1;
  localparam logic [2:0] STATE_PICK = 3'd2;
  localparam logic [2:0] STATE_START = 3'd3;
  localparam logic [2:0] STATE_READ = 3'd4;
  localparam logic [2:0] STATE_DATA = 3'd5;
  localparam logic [2:0] STATE_WRITE = 3'd6;
  localparam logic [2:0] STATE_SETTLE = 3'd7;

  logic [2:0] state;
  logic [CACHE_TAG_BITS-1:0] tag;
  logic [CACHE_SET_BITS-1:0] set;
  logic [PORT_BITS-1:0] port;
  logic is_static;
  logic [2:0] way;
  logic [1:0] read_lane;
  logic [3:0] written;
  logic [1:0] settle;
  logic inject;
  logic [7:0] named_held;
  logic [7:0] valid_held;
  logic [2:0] pointer_held;

  assign named_set = set;
  assign entry_begin = state == STATE_IDLE && entry_ready;

  // Find ways named by stage 5 hits and lookups of the set
  logic [7:0] named_lanes;
  logic [7:0] named_now;
  logic blocked;

  always_comb begin
    named_lanes = 8'h00;
    blocked = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (result_valid[lane] && result_hit[lane] && result_set[lane] == set) begin
        named_lanes[result_way[lane]] = 1'b1;
      end
      if (compare_owner[lane] == OWNER_LOOKUP && compare_set[lane] == set) begin
        blocked = 1'b1;
      end
      if (read_owner[lane] == OWNER_LOOKUP && read_set[lane] == set) begin
        blocked = 1'b1;
      end
    end
  end

  assign named_now = named_held;

  // Prefer an invalid way, else the next unnamed way from the pointer
  logic [7:0] open_ways;
  logic [7:0] empty_ways;
  logic [2:0] victim;

  assign open_ways = ~named_now;
  assign empty_ways = open_ways & ~valid_held;

  // Rotate the candidates to start at the pointer, take the lowest, rotate back
  logic [7:0] candidates;
  logic [7:0] rotated;
  logic [7:0] first_open;
  logic [2:0] offset;

  assign candidates = |empty_ways ? empty_ways : open_ways;
  assign rotated = 8'({candidates, candidates} >> pointer_held);
  assign first_open = rotated & (~rotated + 8'd1);

  always_comb begin
    offset = 3'd0;
    for (int step = 0; step < 8; step++) begin
      if (first_open[step]) begin
        offset = 3'(step);
      end
    end
  end

  assign victim = pointer_held + offset;

  // The victim is picked from the ways named at NAME; the start checks it
  // against the hits that reached stages 5 and 6 since then and the lookups
  // of that cycle, and picks again if it became named. The valid bit is
  // cleared in the next cycle, so the check also covers the lookups that
  // reach tag compare in that cycle.
  logic start_ok;
  logic clear_next;
  logic retry;
  logic has_victim;

  assign retry = blocked || named_lanes[way] || named_stage[way];
  assign start_ok = state == STATE_START && !retry && !entry_poisoned && has_victim;
  assign victim_clear = clear_next;
  assign victim_way = way;
  assign victim_fill = state == STATE_SETTLE && settle == 2'd0 && !fill_wait && !entry_poisoned;

  // The miss CAM hears of the end one cycle later
  logic skip;

  assign skip = (state == STATE_START && !retry && (entry_poisoned || !has_victim))
                || (state == STATE_SETTLE && settle == 2'd0 && !fill_wait && entry_poisoned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_done <= 1'b0;
      entry_skip <= 1'b0;
    end else begin
      entry_done <= victim_fill;
      entry_skip <= skip;
    end
  end

  assign installed = victim_fill;

  // Take lane slots for the read and the four writes
  logic [3:0] first_free;

  assign first_free = slot_free & (~slot_free + 4'd1);

  always_comb begin
    slot_take = 4'b0000;
    slot_write = 1'b0;
    if (state == STATE_READ) begin
      slot_take = first_free;
    end else if (state == STATE_WRITE) begin
      slot_take = slot_free & ~written;
      slot_write = 1'b1;
    end
  end

  assign slot_half = way[2] ? 2'b10 : 2'b01;

  // Build the entry with even parity
  logic [63:0] new_entry;
  logic [62:0] entry_body;

  assign entry_body = {is_static, port, tag};
  assign new_entry = {(^entry_body) ^ inject, entry_body};

  // Step through the install
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_next <= 1'b0;
    end else begin
      clear_next <= start_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      inject <= 1'b0;
      settle <= 2'd0;
      written <= 4'b0000;
    end else begin
      if (inject_arm) begin
        inject <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (entry_ready) begin
            state <= STATE_NAME;
          end
        end
        STATE_NAME: begin
          state <= STATE_PICK;
        end
        STATE_PICK: begin
          state <= STATE_START;
        end
        STATE_START: begin
          if (retry) begin
            state <= STATE_NAME;
          end else if (skip) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (|first_free) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (compare_owner[read_lane] == OWNER_INSTALL) begin
            state <= STATE_WRITE;
            written <= 4'b0000;
            if (!inject_arm) begin
              inject <= 1'b0;
            end
          end
        end
        STATE_WRITE: begin
          written <= written | slot_take;
          if ((written | slot_take) == 4'b1111) begin
            state <= STATE_SETTLE;
            settle <= 2'd3;
          end
        end
        STATE_SETTLE: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (!fill_wait) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (entry_begin) begin
      tag <= entry_tag;
      set <= entry_set;
      port <= entry_port;
      is_static <= entry_static;
    end
    if (state == STATE_NAME) begin
      named_held <= named_queue | named_stage | named_lanes;
      valid_held <= set_valid;
      pointer_held <= set_pointer;
    end
    if (state == STATE_PICK) begin
      way <= victim;
      has_victim <= |open_ways;
    end
    if (state == STATE_READ) begin
      read_lane <= first_free[3] ? 2'd3 : first_free[2] ? 2'd2 : first_free[1] ? 2'd1 : 2'd0;
    end
  end

  // Merge the new entry into the word read back
  always_ff @(posedge clk) begin
    if (state == STATE_DATA && compare_owner[read_lane] == OWNER_INSTALL) begin
      logic [255:0] word;
      word = way[2] ? compare_data[read_lane][511:256] : compare_data[read_lane][255:0];
      // Place the entry with constant part-selects. The variable one is read back
      // as a select at a negative offset, which the bench simulator fills with zeros.
      for (int slot = 0; slot < 4; slot++) begin
        if (way[1:0] == 2'(slot)) begin
          word[slot*64 +: 64] = new_entry;
        end
      end
      write_data <= word;
    end
  end

endmodule
