// Network destination port

module fdb_top_destination #(
  parameter int WIDTH = 8,
  parameter int SOURCES = 4,
  parameter int DEPTH = 3,
  parameter int SOURCE_BITS = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [SOURCES-1:0] link_valid,
  input  logic [SOURCES*WIDTH-1:0] link_data,
  output logic [SOURCES-1:0] credit_return,

  output logic out_valid,
  input  logic out_ready,
  output logic [SOURCE_BITS+WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Queue each source apart. A queue never overflows, because its source
  // holds one credit for every free entry.
  logic [DEPTH-1:0][WIDTH-1:0] entry [SOURCES];
  logic [POINTER_BITS-1:0] write_pointer [SOURCES];
  logic [POINTER_BITS-1:0] read_pointer [SOURCES];
  logic [COUNT_BITS-1:0] count [SOURCES];
  logic [SOURCES-1:0] head_valid;
  logic [WIDTH-1:0] head_data [SOURCES];
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] pop;
  logic out_free;

  assign out_free = !out_valid || out_ready;
  assign pop = grant & {SOURCES{out_free}};

  for (genvar s = 0; s < SOURCES; s++) begin : g_queue
    assign head_valid[s] = count[s] != '0;
    // Select the head without reading past the last entry
    always_comb begin
      head_data[s] = entry[s][0];
      for (int e = 1; e < DEPTH; e++) begin
        if (int'(read_pointer[s]) == e) begin
          head_data[s] = entry[s][e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        count[s] <= '0;
      end else begin
        if (link_valid[s]) begin
          write_pointer[s] <= (int'(write_pointer[s]) == DEPTH - 1) ? '0 : write_pointer[s] + 1'b1;
        end
        if (pop[s]) begin
          read_pointer[s] <= (int'(read_pointer[s]) == DEPTH - 1) ? '0 : read_pointer[s] + 1'b1;
        end
        if (link_valid[s] && !pop[s]) begin
          count[s] <= count[s] + 1'b1;
        end else if (!link_valid[s] && pop[s]) begin
          count[s] <= count[s] - 1'b1;
        end
      end
    end

    // Clock an entry only when it is written, because the queues are idle
    // in most cycles
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [WIDTH-1:0] value;

      fdb_clock_gate u_gate (
        .clk(clk),
        .enable(link_valid[s] && int'(write_pointer[s]) == e),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= link_data[WIDTH*s +: WIDTH];
      end

      assign entry[s][e] = value;
    end
  end

  // Return one credit for every entry taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= pop;
    end
  end

  fdb_top_round_robin #(
    .REQUESTERS(SOURCES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(out_free),
    .grant(grant)
  );

  // Register the winner near the destination
  logic [SOURCE_BITS+WIDTH-1:0] selected;

  always_comb begin
    selected = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        selected = {(SOURCE_BITS+WIDTH)'(s) << WIDTH} | (SOURCE_BITS+WIDTH)'(head_data[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= head_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && head_valid != '0) begin
      out_data <= selected;
    end
  end

endmodule
