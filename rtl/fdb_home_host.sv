// Host command unit and age timer

module fdb_home_host
  import fdb_pkg::*;
  import fdb_home_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic command_valid,
  output logic command_ready,
  input  logic [63:0] command_data,
  input  logic command_last,

  input  logic aging_enable,
  input  logic [4:0] age_period_log2,
  input  logic [SHARDS-1:0] step_hold,
  output logic age_step,
  output logic age_tick,

  output logic [SHARDS-1:0] op_valid,
  output op_kind_t op_kind,
  output logic [HOME_TAG_BITS-1:0] op_key_tag,
  output logic [BUCKET_BITS-1:0] op_bucket,
  output logic [PORT_BITS-1:0] op_port,
  input  logic [SHARDS-1:0] op_accept,
  input  logic [SHARDS-1:0] reply_valid,
  input  logic [SHARDS-1:0] reply_retry,
  input  logic [SHARDS-1:0][3:0] reply_status,
  input  logic [SHARDS-1:0][PORT_BITS-1:0] reply_port,
  input  logic [SHARDS-1:0] reply_static,
  output logic flush_start,
  input  logic [SHARDS-1:0] flush_done,

  output logic message_valid,
  input  logic message_ready,
  output logic [MESSAGE_BITS-1:0] message
);

  typedef enum logic [2:0] {
    RECEIVE_KEY,
    RECEIVE_TAG,
    DISCARD,
    ISSUE,
    WAIT,
    FLUSH,
    REPLY
  } state_t;

  state_t state;
  state_t state_next;
  logic beat;
  logic receiving_next;
  logic [3:0] opcode;
  logic [KEY_BITS-1:0] key;
  logic [PORT_BITS-1:0] port;
  logic [7:0] command_tag;
  logic [3:0] status;
  logic [PORT_BITS-1:0] result_port;
  logic result_static;
  logic [1:0] shard;
  logic [INDEX_BITS-1:0] index;
  logic [SHARDS-1:0] flush_pending;

  // Take beats up to a last one, then none until the reply is queued
  assign beat = command_valid & command_ready;
  assign receiving_next = (command_ready && !(beat && command_last)) || (state == REPLY && message_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ready <= 1'b1;
    end else begin
      command_ready <= receiving_next;
    end
  end

  // Sequence each command
  always_comb begin
    state_next = state;
    case (state)
      RECEIVE_KEY: begin
        if (beat) begin
          state_next = command_last ? REPLY : RECEIVE_TAG;
        end
      end
      RECEIVE_TAG: begin
        if (beat) begin
          if (!command_last) begin
            state_next = DISCARD;
          end else if (opcode == CMD_FLUSH_DYNAMIC) begin
            state_next = FLUSH;
          end else if (opcode == CMD_INSERT_STATIC || opcode == CMD_DELETE || opcode == CMD_READ) begin
            state_next = ISSUE;
          end else begin
            state_next = REPLY;
          end
        end
      end
      DISCARD: begin
        if (beat && command_last) begin
          state_next = REPLY;
        end
      end
      ISSUE: begin
        if (|op_accept) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if ((reply_valid & reply_retry) != '0) begin
          state_next = ISSUE;
        end else if (|reply_valid) begin
          state_next = REPLY;
        end
      end
      FLUSH: begin
        if ((flush_pending & ~flush_done) == '0) begin
          state_next = REPLY;
        end
      end
      default: begin
        if (message_ready) begin
          state_next = RECEIVE_KEY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE_KEY;
      flush_start <= 1'b0;
      flush_pending <= '0;
    end else begin
      state <= state_next;
      flush_start <= state == RECEIVE_TAG && state_next == FLUSH;
      if (state == RECEIVE_TAG && state_next == FLUSH) begin
        flush_pending <= '1;
      end else begin
        flush_pending <= flush_pending & ~flush_done;
      end
    end
  end

  // Hold the command and its outcome
  always_ff @(posedge clk) begin
    if (state == RECEIVE_KEY && beat) begin
      opcode <= command_data[63:60];
      key <= command_data[KEY_BITS-1:0];
      command_tag <= 8'd0;
      status <= 4'd3;
      result_port <= '0;
      result_static <= 1'b0;
    end
    if (state == RECEIVE_TAG && beat) begin
      port <= command_data[7:0];
      command_tag <= command_data[15:8];
      result_port <= command_data[7:0];
      status <= (command_last && opcode == CMD_FLUSH_DYNAMIC) ? 4'd0 : 4'd3;
    end
    if (state == WAIT) begin
      for (int s = 0; s < SHARDS; s++) begin
        if (reply_valid[s]) begin
          status <= reply_status[s];
          result_port <= reply_port[s];
          result_static <= reply_static[s];
        end
      end
    end
  end

  // Send the command to the shard of its key, with its bucket
  assign index = key_index(key);
  assign shard = index[1:0];
  assign op_bucket = index[INDEX_BITS-1:2];

  always_comb begin
    op_valid = '0;
    if (state == ISSUE) begin
      op_valid[shard] = 1'b1;
    end
    case (opcode)
      CMD_INSERT_STATIC: op_kind = OP_INSERT;
      CMD_DELETE: op_kind = OP_DELETE;
      default: op_kind = OP_READ;
    endcase
  end

  assign op_key_tag = key[KEY_BITS-1:INDEX_BITS];
  assign op_port = port;

  // Reply on the notification stream
  assign message_valid = state == REPLY;
  assign message = {
    result_static, status, command_tag, result_port,
    NTF_CMD_REPLY, key
  };

  // ------------------------------------------------------------------
  // Age period timer
  // ------------------------------------------------------------------

  logic [29:0] cycle_count;
  logic [29:0] step_mask;
  logic [29:0] tick_mask;
  logic timer_hold;

  assign step_mask = ~(30'h3fffffff << (age_period_log2 - 5'd9));
  assign tick_mask = ~(30'h3fffffff << age_period_log2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      age_step <= 1'b0;
      age_tick <= 1'b0;
      timer_hold <= 1'b0;
    end else begin
      timer_hold <= |step_hold;
      // Stand still while a shard owes too many steps, so that none is lost
      if (!timer_hold) begin
        cycle_count <= cycle_count + 30'd1;
      end
      age_step <= aging_enable && !timer_hold && (cycle_count & step_mask) == '0;
      age_tick <= aging_enable && !timer_hold && (cycle_count & tick_mask) == '0 && cycle_count != '0;
    end
  end

endmodule
