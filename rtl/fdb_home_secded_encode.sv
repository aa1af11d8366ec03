// SEC-DED encoder

module fdb_home_secded_encode
  import fdb_home_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  logic [7:0] check;

  // Compute check bits
  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [DATA_BITS-1:0] MASK = secded_row(row);
    assign check[row] = ^(data & MASK);
  end

  assign code = {check, data};

endmodule
