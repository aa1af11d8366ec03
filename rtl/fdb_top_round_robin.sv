// Round-robin arbiter

module fdb_top_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic advance,
  output logic [REQUESTERS-1:0] grant
);

  localparam int INDEX_BITS = $clog2(REQUESTERS);

  logic [INDEX_BITS-1:0] first;
  logic [INDEX_BITS-1:0] granted;

  // Search from the requester after the last winner
  always_comb begin
    grant = '0;
    granted = first;
    for (int step = REQUESTERS - 1; step >= 0; step--) begin
      if (request[(int'(first) + step) % REQUESTERS]) begin
        grant = '0;
        grant[(int'(first) + step) % REQUESTERS] = 1'b1;
        granted = INDEX_BITS'((int'(first) + step) % REQUESTERS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (advance && request != '0) begin
      first <= (int'(granted) == REQUESTERS - 1) ? '0 : granted + 1'b1;
    end
  end

endmodule
