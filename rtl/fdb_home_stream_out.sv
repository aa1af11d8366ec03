// Stream output port register

module fdb_home_stream_out #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic take;
  logic load;
  logic skid_gated_clk;

  // The inside sees only the skid flop, so the port's ready reaches no
  // further than this stage
  assign in_ready = !skid_valid;
  assign take = in_valid && !skid_valid;
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Park every taken beat; it is used only when the port did not move
  fdb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(take),
    .test_mode(test_mode),
    .gated_clk(skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_data <= in_data;
  end

  // Hold the port with a mux into plain flops. The ready comes from outside the partition,
  // late in the cycle, and a clock gate's enable would need it well ahead of the edge.
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
