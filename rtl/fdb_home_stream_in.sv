// Stream input port register

module fdb_home_stream_in #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ready_rst_n,
  input  logic test_mode,
  input  logic enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic ready_q;
  logic ready_seen;
  logic taken;
  logic push;
  logic pop;
  logic [WIDTH-1:0] head;
  logic empty;
  logic [1:0] count;
  logic [1:0] count_next;

  // Capture the pins as they are. A beat counts only if ready was offered
  // at that edge, which a copy of the ready flop tells one cycle later.
  always_ff @(posedge clk) begin
    capture_valid <= in_valid;
    capture_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready_q <= enable && 32'(count_next) + 32'(ready_q) <= 1;
      ready_seen <= ready_q;
    end
  end

  assign in_ready = ready_q & ready_rst_n;
  assign taken = capture_valid & ready_seen;

  // Hold beats the inside cannot take yet, passing the captured one by
  // while nothing is held
  fdb_home_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(2)
  ) u_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(push),
    .push_data(capture_data),
    .pop(pop),
    .head(head),
    .empty(empty),
    .count(count)
  );

  assign out_valid = !empty || taken;
  assign out_data = empty ? capture_data : head;
  assign pop = !empty && out_ready;
  assign push = taken && !(empty && out_ready);
  assign count_next = count + 2'(push) - 2'(pop);

endmodule
