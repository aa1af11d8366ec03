// Home queue storage

module fdb_home_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  logic [COUNT_BITS-1:0] count_pushed;

  assign head = storage[read_pointer];
  assign count_pushed = count + COUNT_BITS'(push);
  assign empty = count == '0;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= pop ? count_pushed - 1'b1 : count_pushed;
    end
  end

`ifndef SYNTHESIS
  // Stop the simulation on an overflow, since the storage would silently lose the oldest entry.
  // Check only after a reset, because a simulation from a random start holds any count before it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
        else $error("%m: push into a full queue of %0d entries", DEPTH);
    end
  end
`endif

  // Store entries, each row behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic load;
    logic [WIDTH-1:0] row;

    assign load = push && write_pointer == POINTER_BITS'(i);

    logic gated_clk;

    fdb_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= push_data;
    end

    assign storage[i] = row;
  end

endmodule
