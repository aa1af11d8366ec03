// SEC-DED decoder

module fdb_home_secded_decode
  import fdb_home_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [DATA_BITS-1:0] received;
  logic [7:0] syndrome;
  logic [DATA_BITS-1:0] flip;

  assign received = code[DATA_BITS-1:0];

  // Compute syndrome
  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [DATA_BITS-1:0] MASK = secded_row(row);
    assign syndrome[row] = ^(received & MASK) ^ code[DATA_BITS + row];
  end

  // Locate a single data error
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_bit
    localparam logic [7:0] COLUMN = secded_column(index);
    assign flip[index] = syndrome == COLUMN;
  end

  assign data = received ^ flip;

  // Every odd syndrome is a single error, every even non-zero one is double
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 8'd0) & ~^syndrome;

endmodule
