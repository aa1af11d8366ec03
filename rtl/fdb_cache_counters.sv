// Cache status counters

module fdb_cache_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  misses,
  input  logic [2:0]  parity_errors,
  input  logic        invalidation,
  input  logic        install,
  output logic [63:0] counters
);

  logic [15:0] count [4];
  logic [2:0] step [4];

  assign step[0] = misses;
  assign step[1] = parity_errors;
  assign step[2] = {2'b00, invalidation};
  assign step[3] = {2'b00, install};

  // Add and saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        count[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        logic [16:0] sum;
        sum = {1'b0, count[index]} + 17'(step[index]);
        count[index] <= sum[16] ? 16'hffff : sum[15:0];
      end
    end
  end

  assign counters = {count[3], count[2], count[1], count[0]};

endmodule
