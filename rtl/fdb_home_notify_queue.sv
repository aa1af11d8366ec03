// Notification queue

module fdb_home_notify_queue
  import fdb_pkg::*;
  import fdb_home_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [SHARDS-1:0] notice_valid,
  output logic [SHARDS-1:0] notice_ready,
  input  notice_t [SHARDS-1:0] notice_data,

  input  logic [SHARDS-1:0] ecc_valid,
  output logic [SHARDS-1:0] ecc_ready,
  input  logic [SHARDS-1:0][BUCKET_BITS-1:0] ecc_bucket,

  input  logic reply_valid,
  output logic reply_ready,
  input  logic [MESSAGE_BITS-1:0] reply,

  output logic host_ntf_tvalid,
  input  logic host_ntf_tready,
  output logic [63:0] host_ntf_tdata,
  output logic host_ntf_tlast
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic push;
  logic [MESSAGE_BITS-1:0] push_message;
  logic pop;
  logic [MESSAGE_BITS-1:0] head;
  logic empty;
  logic [COUNT_BITS-1:0] count;
  logic room;
  logic [1:0] turn;
  logic [SHARDS-1:0] notice_grant;
  logic [SHARDS-1:0] ecc_grant;
  logic second_beat;

  fdb_home_fifo #(
    .WIDTH(MESSAGE_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(push),
    .push_data(push_message),
    .pop(pop),
    .head(head),
    .empty(empty),
    .count(count)
  );

  assign room = count != COUNT_BITS'(DEPTH);

  // Take one message per cycle: a reply, an error, then shards in turn
  always_comb begin
    logic found;
    found = 1'b0;
    reply_ready = 1'b0;
    ecc_grant = '0;
    notice_grant = '0;
    push_message = reply;
    if (room && reply_valid) begin
      reply_ready = 1'b1;
      found = 1'b1;
    end
    for (int s = 0; s < SHARDS; s++) begin
      if (room && !found && ecc_valid[s]) begin
        ecc_grant[s] = 1'b1;
        found = 1'b1;
        push_message = {21'd0, NTF_ECC_ERROR, {(KEY_BITS - INDEX_BITS){1'b0}}, ecc_bucket[s], 2'(s)};
      end
    end
    for (int k = 0; k < SHARDS; k++) begin
      logic [1:0] s;
      s = turn + 2'(k);
      if (room && !found && notice_valid[s]) begin
        notice_grant[s] = 1'b1;
        found = 1'b1;
        push_message = {
          5'd0, notice_data[s].old_port, notice_data[s].port,
          notice_data[s].kind, notice_data[s].key
        };
      end
    end
    push = found;
  end

  assign ecc_ready = ecc_grant;
  assign notice_ready = notice_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (|notice_grant) begin
      turn <= turn + 2'd1;
    end
  end

  // Send each message as two beats, releasing it with the second
  logic beat_valid;
  logic beat_ready;
  logic beat_take;
  logic beat_last;
  logic [63:0] beat_data;

  assign beat_valid = !empty;
  assign beat_take = beat_valid && beat_ready;
  assign beat_last = second_beat;
  assign beat_data = second_beat ? 64'(head[MESSAGE_BITS-1:64]) : head[63:0];
  assign pop = beat_take && second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (beat_take) begin
      second_beat <= !second_beat;
    end
  end

  fdb_home_stream_out #(
    .WIDTH(65)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data({beat_last, beat_data}),
    .out_valid(host_ntf_tvalid),
    .out_ready(host_ntf_tready),
    .out_data({host_ntf_tlast, host_ntf_tdata})
  );

endmodule
