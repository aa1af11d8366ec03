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
  logic [2*REQUESTERS-1:0] doubled;

  assign doubled = {request, request};

  always_comb begin
    grant = '0;
    granted = first;
    for (int step = REQUESTERS - 1; step >= 0; step--) begin
      if (doubled[int'(first) + step]) begin
        granted = INDEX_BITS'((int'(first) + step) % REQUESTERS);
      end
    end
    if (request != '0) begin
      grant[granted] = 1'b1;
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
