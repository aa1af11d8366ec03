// Shard sweep scheduler

module fdb_home_sweep
  import fdb_pkg::*;
  import fdb_home_pkg::*;
#(
  parameter logic [1:0] SHARD = 2'd0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic aging_enable,
  input  logic age_step,
  input  logic age_tick,
  output logic step_hold,
  output logic behind,
  input  logic flush_start,
  output logic flush_done,
  input  logic flush_credit,
  input  logic flush_step_done,
  input  logic flush_step_refused,

  output logic op_valid,
  output op_kind_t op_kind,
  output logic [BUCKET_BITS-1:0] op_bucket,
  output logic [2:0] op_way,
  input  logic op_issue,

  input  logic done_valid,
  input  logic done_more,
  input  logic [BUCKET_BITS-1:0] done_bucket,
  input  logic set_inv_done
);

  localparam int EXPIRE_DEPTH = 4;
  localparam int SET_INVS = 16;
  localparam int FLUSH_OPS = WAYS << BUCKET_BITS;
  localparam int FLUSH_STEPS = FLUSH_OPS + SET_INVS;
  localparam int FLUSH_BITS = $clog2(FLUSH_STEPS);
  localparam int HOLD_STEPS = 12;

  logic [3:0] owed_steps;
  logic [BUCKET_BITS-1:0] age_pointer;
  logic tick_pending;
  logic flush_active;
  logic [FLUSH_BITS-1:0] flush_pointer;
  logic [2:0] flush_pending;
  logic flush_hold;
  logic flush_waiting;
  logic [2:0] in_flight;
  logic expire_push;
  logic expire_pop;
  logic expire_empty;
  logic [BUCKET_BITS-1:0] expire_head;
  logic [2:0] expire_count;
  logic issue_age;
  logic issue_expire;
  logic issue_tick;
  logic issue_flush;
  logic flush_issuing;

  // Buckets still holding expired entries
  fdb_home_fifo #(
    .WIDTH(BUCKET_BITS),
    .DEPTH(EXPIRE_DEPTH)
  ) u_expire_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(expire_push),
    .push_data(done_bucket),
    .pop(expire_pop),
    .head(expire_head),
    .empty(expire_empty),
    .count(expire_count)
  );

  assign expire_push = done_valid & done_more;
  // A way refused for want of a flush credit is flushed again, after the
  // steps behind it have left H6. The set invalidations start once every
  // flush step has left H6, and each waits for a credit.
  assign flush_waiting = flush_hold || (flush_pointer == FLUSH_BITS'(FLUSH_OPS) && flush_pending != '0);
  assign flush_issuing = flush_active && flush_pointer < FLUSH_BITS'(FLUSH_STEPS) && !flush_waiting
      && (flush_pointer < FLUSH_BITS'(FLUSH_OPS) || flush_credit);

  // Pick the next sweep operation: flush, tick, expiry, then aging
  always_comb begin
    op_valid = 1'b1;
    op_kind = OP_AGE;
    op_bucket = age_pointer;
    op_way = flush_pointer[BUCKET_BITS +: 3];

    // Flush one way of every bucket, banks in turn, then the next way, then
    // invalidate every cache set of the shard
    if (flush_issuing) begin
      if (flush_pointer >= FLUSH_BITS'(FLUSH_OPS)) begin
        op_kind = OP_SET_INV;
        op_bucket = flush_pointer[BUCKET_BITS-1:0];
      end else begin
        op_kind = OP_FLUSH;
        op_bucket = {flush_pointer[0], flush_pointer[BUCKET_BITS-1:1]};
      end
    end else if (tick_pending) begin
      op_kind = OP_AGE_TICK;
    end else if (!expire_empty) begin
      op_kind = OP_EXPIRE;
      op_bucket = expire_head;
    end else if (owed_steps == 4'd0 || 32'(expire_count) + 32'(in_flight) >= EXPIRE_DEPTH) begin
      op_valid = 1'b0;
    end
  end

  assign issue_flush = op_issue & flush_issuing;
  assign issue_tick = op_issue & ~flush_issuing & tick_pending;
  assign issue_expire = op_issue & ~flush_issuing & ~tick_pending & ~expire_empty;
  assign issue_age = op_issue & ~flush_issuing & ~tick_pending & expire_empty;
  assign expire_pop = issue_expire;

  // Take H1 ahead of requests while steps are owed, except during a flush
  assign behind = owed_steps >= 4'd2 && !flush_active;

  // Stop the age timer before the owed count can overflow. The timer sees the
  // hold two cycles late and its steps come at least two cycles apart, so at
  // most one more step arrives and the count peaks at HOLD_STEPS + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_hold <= 1'b0;
    end else begin
      step_hold <= owed_steps >= 4'(HOLD_STEPS);
    end
  end

  // Sweep state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_steps <= '0;
      age_pointer <= '0;
      tick_pending <= 1'b0;
      flush_active <= 1'b0;
      flush_pointer <= '0;
      flush_pending <= '0;
      flush_hold <= 1'b0;
      flush_done <= 1'b0;
      in_flight <= '0;
    end else begin
      if (!aging_enable) begin
        owed_steps <= '0;
      end else if (age_step && !issue_age) begin
        owed_steps <= owed_steps + 4'd1;
      end else if (issue_age && !age_step) begin
        owed_steps <= owed_steps - 4'd1;
      end
      if (issue_age) begin
        age_pointer <= age_pointer + 1'b1;
      end

      if (SHARD == 2'd0 && aging_enable && age_tick) begin
        tick_pending <= 1'b1;
      end else if (issue_tick) begin
        tick_pending <= 1'b0;
      end

      in_flight <= in_flight + 3'(issue_age | issue_expire) - 3'(done_valid);

      flush_pending <= flush_pending + 3'(issue_flush && flush_pointer < FLUSH_BITS'(FLUSH_OPS))
          - 3'(flush_step_done);

      // Go back to the oldest step in flight, the refused one
      flush_done <= 1'b0;
      if (flush_start) begin
        flush_active <= 1'b1;
        flush_pointer <= '0;
      end else if (flush_step_refused && !flush_hold) begin
        flush_pointer <= flush_pointer - FLUSH_BITS'(flush_pending);
      end else if (issue_flush) begin
        flush_pointer <= flush_pointer + 1'b1;
      end
      if (flush_start) begin
        flush_hold <= 1'b0;
      end else if (flush_step_refused) begin
        flush_hold <= 1'b1;
      end else if (flush_pending == '0) begin
        flush_hold <= 1'b0;
      end
      if (flush_active && set_inv_done) begin
        flush_active <= 1'b0;
        flush_done <= 1'b1;
      end
    end
  end

endmodule
