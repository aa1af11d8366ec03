// Configuration ring node

module fdb_ring_node
  import fdb_pkg::*;
#(
  parameter logic [7:0] NODE_TYPE = NODE_CACHE,
  parameter int CONFIG_REGS = 2,
  parameter logic [CONFIG_REGS*8-1:0] CONFIG_RESET = '0,
  parameter int COUNTERS = 4
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic clk,
  input  logic rst_n,

  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [7:0] ring_out_data,

  output logic [CONFIG_REGS*8-1:0] config_copy,
  output logic config_loaded,
  output logic config_commit,
  input  logic [COUNTERS*16-1:0] counters
);

  localparam logic [7:0] CONFIG_BASE = 8'h02;
  localparam logic [7:0] COMMITS_ADDR = 8'h0F;
  localparam logic [7:0] COUNT_BASE = 8'h10;

  // Buffer the incoming beats
  logic [7:0] buffer_data [2];
  logic buffer_write_ptr;
  logic buffer_read_ptr;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic in_ready_q;
  logic buffer_push;
  logic buffer_pop;
  logic buffer_valid;
  logic [7:0] buffer_head;

  assign ring_in_ready = in_ready_q & ring_rst_n;
  assign buffer_push = ring_in_valid & ring_in_ready;
  assign buffer_valid = buffer_count != 2'd0;
  assign buffer_head = buffer_data[buffer_read_ptr];
  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr <= 1'b0;
      buffer_count <= 2'd0;
      in_ready_q <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_write_ptr <= ~buffer_write_ptr;
      end
      if (buffer_pop) begin
        buffer_read_ptr <= ~buffer_read_ptr;
      end
      buffer_count <= buffer_count_next;
      in_ready_q <= buffer_count_next != 2'd2;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (buffer_push) begin
      buffer_data[buffer_write_ptr] <= ring_in_data;
    end
  end

  // Assemble the frame. Hop, opcode and address wait here, and the data beat
  // stays at the buffer head until the whole frame moves on.
  logic [23:0] frame_head;
  logic [1:0] frame_beats;
  logic frame_complete;
  logic frame_done;
  logic [7:0] frame_hop;
  logic [7:0] frame_op;
  logic [7:0] frame_addr;
  logic [7:0] frame_data;

  assign frame_complete = (frame_beats == 2'd3) & buffer_valid;
  assign buffer_pop = buffer_valid & ((frame_beats != 2'd3) | frame_done);
  assign frame_hop = frame_head[23:16];
  assign frame_op = frame_head[15:8];
  assign frame_addr = frame_head[7:0];
  assign frame_data = buffer_head;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_beats <= 2'd0;
    end else if (buffer_pop) begin
      frame_beats <= frame_beats + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (buffer_pop && frame_beats != 2'd3) begin
      frame_head <= {frame_head[15:0], buffer_head};
    end
  end

  // Decode the frame
  logic frame_reply;
  logic frame_taken;
  logic frame_write;
  logic frame_read;
  logic frame_commit;
  logic frame_needs_output;

  assign frame_reply = frame_op[7];
  assign frame_taken = !frame_reply && frame_hop == 8'h00;
  assign frame_write = frame_taken && frame_op == RING_WRITE;
  assign frame_read = frame_taken && frame_op == RING_READ;
  assign frame_commit = frame_taken && frame_op == RING_COMMIT;
  assign frame_needs_output = !frame_taken || frame_read;

  // Read and write the registers
  logic [7:0] scratch;
  logic [CONFIG_REGS*8-1:0] config_regs;
  logic [7:0] commits;
  logic [COUNTERS*16-1:0] count_copy;
  logic [COUNTERS*8-1:0] count_high;
  logic [7:0] read_value;
  logic register_write;
  logic register_read;

  assign register_write = frame_done & frame_write;
  assign register_read = frame_done & frame_read;

  always_comb begin
    read_value = 8'h00;
    if (frame_addr == 8'h00) begin
      read_value = NODE_TYPE;
    end
    if (frame_addr == 8'h01) begin
      read_value = scratch;
    end
    for (int r = 0; r < CONFIG_REGS; r++) begin
      if (frame_addr == CONFIG_BASE + 8'(r)) begin
        read_value = config_regs[8*r +: 8];
      end
    end
    if (frame_addr == COMMITS_ADDR) begin
      read_value = commits;
    end
    for (int n = 0; n < COUNTERS; n++) begin
      if (frame_addr == COUNT_BASE + 8'(2*n)) begin
        read_value = count_copy[16*n +: 8];
      end
      if (frame_addr == COUNT_BASE + 8'(2*n+1)) begin
        read_value = count_high[8*n +: 8];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= 8'h00;
      config_regs <= CONFIG_RESET;
    end else if (register_write) begin
      if (frame_addr == 8'h01) begin
        scratch <= frame_data;
      end
      for (int r = 0; r < CONFIG_REGS; r++) begin
        if (frame_addr == CONFIG_BASE + 8'(r)) begin
          config_regs[8*r +: 8] <= frame_data;
        end
      end
    end
  end

  // Capture the high byte on a low-byte read
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      count_high <= '0;
    end else if (register_read) begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (frame_addr == COUNT_BASE + 8'(2*n)) begin
          count_high[8*n +: 8] <= count_copy[16*n+8 +: 8];
        end
      end
    end
  end

  // Request a commit
  logic commit_request;
  logic commit_acknowledge;
  logic commit_acknowledge_ring;
  logic commit_automatic;
  logic automatic_pending;
  logic automatic_pending_ring;
  logic commit_idle;
  logic commit_start;
  logic commit_serving_frame;
  logic commit_reply_ready;
  logic [7:0] commit_addr;
  logic [7:0] commit_data;
  logic [CONFIG_REGS*8-1:0] config_snapshot;
  logic reply_load;

  // Leave the acknowledge synchronizer out of reset, so that a ring reset
  // alone waits for the real acknowledge to fall before the next request.
  fdb_sync_bit u_commit_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(commit_acknowledge),
    .q(commit_acknowledge_ring)
  );

  fdb_sync_bit u_automatic_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(automatic_pending),
    .q(automatic_pending_ring)
  );

  assign commit_idle = !commit_request && !commit_acknowledge_ring && !commit_serving_frame && !commit_reply_ready;
  assign commit_start = (frame_done & frame_commit) | (commit_idle & automatic_pending_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_request <= 1'b0;
      commit_serving_frame <= 1'b0;
      commit_reply_ready <= 1'b0;
      commits <= 8'h00;
    end else begin
      if (commit_start) begin
        commit_request <= 1'b1;
      end else if (commit_request && commit_acknowledge_ring) begin
        commit_request <= 1'b0;
        commits <= commits + 8'h01;
      end
      if (frame_done && frame_commit) begin
        commit_serving_frame <= 1'b1;
      end else if (commit_request && commit_acknowledge_ring) begin
        commit_serving_frame <= 1'b0;
      end
      if (commit_request && commit_acknowledge_ring && commit_serving_frame) begin
        commit_reply_ready <= 1'b1;
      end else if (reply_load) begin
        commit_reply_ready <= 1'b0;
      end
    end
  end

  // Hold the values offered to the clk side. These carry no reset, so that
  // a ring reset during a commit never offers the defaults.
  always_ff @(posedge ring_clk) begin
    if (commit_start) begin
      config_snapshot <= config_regs;
      commit_automatic <= automatic_pending_ring;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_done && frame_commit) begin
      commit_addr <= frame_addr;
      commit_data <= frame_data;
    end
  end

  // Send frames and commit replies
  logic [31:0] out_frame;
  logic [1:0] out_beats_left;
  logic out_valid;
  logic out_free;
  logic frame_load;
  logic [7:0] pass_hop;
  logic [7:0] pass_op;
  logic [7:0] pass_data;

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_frame[31:24];
  assign out_free = !out_valid || (out_beats_left == 2'd0 && ring_out_ready);
  assign reply_load = commit_reply_ready & out_free;

  // Hold a second commit frame until the first one is answered
  always_comb begin
    frame_done = 1'b0;
    if (frame_complete) begin
      if (frame_commit) begin
        frame_done = commit_idle;
      end else if (frame_needs_output) begin
        frame_done = out_free & !commit_reply_ready;
      end else begin
        frame_done = 1'b1;
      end
    end
  end

  assign frame_load = frame_done & frame_needs_output;
  assign pass_hop = (frame_taken || frame_reply) ? frame_hop : frame_hop - 8'h01;
  assign pass_op = frame_read ? RING_READ_REPLY : frame_op;
  assign pass_data = frame_read ? read_value : frame_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_beats_left <= 2'd0;
    end else if (reply_load || frame_load) begin
      out_valid <= 1'b1;
      out_beats_left <= 2'd3;
    end else if (out_valid && ring_out_ready) begin
      out_valid <= out_beats_left != 2'd0;
      out_beats_left <= out_beats_left - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_load) begin
      out_frame <= {8'h00, RING_COMMIT_DONE, commit_addr, commit_data};
    end else if (frame_load) begin
      out_frame <= {pass_hop, pass_op, frame_addr, pass_data};
    end else if (out_valid && ring_out_ready) begin
      out_frame <= {out_frame[23:0], 8'h00};
    end
  end

  // Copy the counters into the ring domain
  logic status_request;
  logic status_request_ring;
  logic status_acknowledge;
  logic status_acknowledge_clk;
  logic [COUNTERS*16-1:0] status_hold;

  fdb_sync_bit u_status_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_request),
    .q(status_request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      count_copy <= '0;
    end else begin
      status_acknowledge <= status_request_ring;
      if (status_request_ring && !status_acknowledge) begin
        count_copy <= status_hold;
      end
    end
  end

  // Load the copies on a rising request
  logic commit_request_clk;
  logic commit_load;

  fdb_sync_bit u_commit_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_request),
    .q(commit_request_clk)
  );

  assign commit_load = commit_request_clk & !commit_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_acknowledge <= 1'b0;
      config_copy <= '0;
      config_commit <= 1'b0;
      config_loaded <= 1'b0;
      automatic_pending <= 1'b0;
    end else begin
      commit_acknowledge <= commit_request_clk;
      config_commit <= commit_load;
      if (commit_load) begin
        config_copy <= config_snapshot;
      end
      if (commit_load && commit_automatic) begin
        config_loaded <= 1'b1;
      end
      automatic_pending <= !config_loaded && !(commit_load && commit_automatic);
    end
  end

  // Offer the counters again after every handshake. The acknowledge
  // synchronizer stays out of reset, as on the ring side, so that a core
  // reset alone waits for the real acknowledge to fall.
  fdb_sync_bit u_status_acknowledge_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(status_acknowledge),
    .q(status_acknowledge_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_clk) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_clk) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_acknowledge_clk) begin
      status_hold <= counters;
    end
  end

endmodule
