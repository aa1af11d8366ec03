// Bank write buffer

module fdb_home_write_buffer
  import fdb_home_pkg::*;
#(
  parameter int SHARE_ENTRIES = 6,
  parameter int DATA_ENTRIES = 4,
  localparam int COUNT_BITS = $clog2((SHARE_ENTRIES > DATA_ENTRIES ? SHARE_ENTRIES : DATA_ENTRIES) + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [ADDRESS_BITS-1:0] deposit_address,
  input  logic deposit_share_valid,
  input  logic [SHARE_WORD_BITS-1:0] deposit_share,
  input  logic deposit_data_valid,
  input  logic [1:0] deposit_word,
  input  logic [CODE_BITS-1:0] deposit_code,
  input  logic [1:0] deposit_inject,
  input  logic deposit_inject_half,

  input  logic [1:0] hold_valid,
  input  logic [1:0][ADDRESS_BITS-1:0] hold_address,
  input  logic busy,

  input  logic forward_valid,
  input  logic [ADDRESS_BITS-1:0] forward_address,
  output logic forward_share_hit,
  output logic [SHARE_WORD_BITS-1:0] forward_share,
  output logic [WORDS-1:0] forward_word_hit,
  output logic [WORDS-1:0][CODE_BITS-1:0] forward_words,

  output logic share_drain_valid,
  output logic [ADDRESS_BITS-1:0] share_drain_address,
  output logic [SHARE_WORD_BITS-1:0] share_drain_data,
  output logic data_drain_valid,
  output logic [ADDRESS_BITS-1:0] data_drain_address,
  output logic [1:0] data_drain_word,
  output logic [CODE_BITS-1:0] data_drain_code,

  output logic [COUNT_BITS-1:0] share_free,
  output logic [COUNT_BITS-1:0] data_free
);

  // Sharer and age words, one entry per bucket
  logic [SHARE_ENTRIES-1:0] share_valid;
  logic [ADDRESS_BITS-1:0] share_address [SHARE_ENTRIES];
  logic [SHARE_WORD_BITS-1:0] share_data [SHARE_ENTRIES];
  logic [SHARE_ENTRIES-1:0] share_load;
  logic [SHARE_ENTRIES-1:0] share_drain;

  // Table words, one entry per bucket and word
  logic [DATA_ENTRIES-1:0] data_valid;
  logic [ADDRESS_BITS-1:0] data_address [DATA_ENTRIES];
  logic [1:0] data_word [DATA_ENTRIES];
  logic [CODE_BITS-1:0] data_code [DATA_ENTRIES];
  logic [1:0] data_inject [DATA_ENTRIES];
  logic data_inject_half [DATA_ENTRIES];
  logic [DATA_ENTRIES-1:0] data_load;
  logic [DATA_ENTRIES-1:0] data_drain;

  logic [SHARE_ENTRIES-1:0] share_gated_clk;
  logic [DATA_ENTRIES-1:0] data_gated_clk;

  function automatic logic held(input logic [ADDRESS_BITS-1:0] address, input logic [1:0] valid,
                                input logic [1:0][ADDRESS_BITS-1:0] addresses);
    return (valid[0] && addresses[0] == address) || (valid[1] && addresses[1] == address);
  endfunction

  // Merge into the entry of the same key, else take the lowest free one
  always_comb begin
    logic [SHARE_ENTRIES-1:0] share_match;
    logic [DATA_ENTRIES-1:0] data_match;
    logic share_found;
    logic data_found;
    share_found = 1'b0;
    data_found = 1'b0;
    share_load = '0;
    data_load = '0;
    for (int i = 0; i < SHARE_ENTRIES; i++) begin
      share_match[i] = share_valid[i] && share_address[i] == deposit_address;
    end
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      data_match[i] = data_valid[i] && data_address[i] == deposit_address && data_word[i] == deposit_word;
    end
    for (int i = 0; i < SHARE_ENTRIES; i++) begin
      if (!share_valid[i] && !share_found && share_match == '0) begin
        share_load[i] = 1'b1;
        share_found = 1'b1;
      end
    end
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      if (!data_valid[i] && !data_found && data_match == '0) begin
        data_load[i] = 1'b1;
        data_found = 1'b1;
      end
    end
    share_load = deposit_share_valid ? (share_load | share_match) : '0;
    data_load = deposit_data_valid ? (data_load | data_match) : '0;
  end

  // Drain the lowest entry of each kind that no read in flight still needs
  always_comb begin
    logic share_found;
    logic data_found;
    share_found = busy;
    data_found = busy;
    share_drain = '0;
    data_drain = '0;
    for (int i = 0; i < SHARE_ENTRIES; i++) begin
      if (share_valid[i] && !share_found && !held(share_address[i], hold_valid, hold_address)) begin
        share_drain[i] = 1'b1;
        share_found = 1'b1;
      end
    end
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      if (data_valid[i] && !data_found && !held(data_address[i], hold_valid, hold_address)) begin
        data_drain[i] = 1'b1;
        data_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_valid <= '0;
      data_valid <= '0;
    end else begin
      share_valid <= (share_valid & ~share_drain) | share_load;
      data_valid <= (data_valid & ~data_drain) | data_load;
    end
  end

`ifndef SYNTHESIS
  // Stop the simulation on a deposit that finds neither its bucket nor a free entry, since it
  // would be lost. Check only after a reset, because a simulation from a random start holds any
  // state before it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(deposit_share_valid && share_load == '0))
        else $error("%m: sharer word deposited into a full buffer");
      assert (!(deposit_data_valid && data_load == '0))
        else $error("%m: table word deposited into a full buffer");
    end
  end
`endif

  // Entry contents, each behind its own clock gate
  for (genvar i = 0; i < SHARE_ENTRIES; i++) begin : g_share_entry
    logic [ADDRESS_BITS-1:0] address_q;
    logic [SHARE_WORD_BITS-1:0] data_q;

    fdb_clock_gate u_gate (
      .clk(clk),
      .enable(share_load[i]),
      .test_mode(test_mode),
      .gated_clk(share_gated_clk[i])
    );

    always_ff @(posedge share_gated_clk[i]) begin
      address_q <= deposit_address;
      data_q <= deposit_share;
    end

    assign share_address[i] = address_q;
    assign share_data[i] = data_q;
  end

  for (genvar i = 0; i < DATA_ENTRIES; i++) begin : g_data_entry
    logic [ADDRESS_BITS-1:0] address_q;
    logic [1:0] word_q;
    logic [CODE_BITS-1:0] code_q;
    logic [1:0] inject_q;
    logic inject_half_q;

    fdb_clock_gate u_gate (
      .clk(clk),
      .enable(data_load[i]),
      .test_mode(test_mode),
      .gated_clk(data_gated_clk[i])
    );

    // An injection stays with its entry until that entry drains
    always_ff @(posedge data_gated_clk[i]) begin
      address_q <= deposit_address;
      word_q <= deposit_word;
      code_q <= deposit_code;
      if (deposit_inject != 2'd0 || !data_valid[i] || data_drain[i]) begin
        inject_q <= deposit_inject;
        inject_half_q <= deposit_inject_half;
      end
    end

    assign data_address[i] = address_q;
    assign data_word[i] = word_q;
    assign data_code[i] = code_q;
    assign data_inject[i] = inject_q;
    assign data_inject_half[i] = inject_half_q;
  end

  // Forward the newest words of a bucket. A buffer that is not asked gives
  // zeros, so that the two banks' answers can simply be ORed.
  always_comb begin
    forward_share_hit = 1'b0;
    forward_share = '0;
    forward_word_hit = '0;
    forward_words = '0;
    for (int i = 0; i < SHARE_ENTRIES; i++) begin
      if (forward_valid && share_valid[i] && share_address[i] == forward_address) begin
        forward_share_hit = 1'b1;
        forward_share = forward_share | share_data[i];
      end
    end
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (forward_valid && data_valid[i] && data_address[i] == forward_address && data_word[i] == 2'(w)) begin
          forward_word_hit[w] = 1'b1;
          forward_words[w] = forward_words[w] | data_code[i];
        end
      end
    end
  end

  // Drain outputs, flipping injected bits on their way to the macro
  always_comb begin
    share_drain_address = '0;
    share_drain_data = '0;
    data_drain_address = '0;
    data_drain_word = '0;
    data_drain_code = '0;
    for (int i = 0; i < SHARE_ENTRIES; i++) begin
      if (share_drain[i]) begin
        share_drain_address = share_drain_address | share_address[i];
        share_drain_data = share_drain_data | share_data[i];
      end
    end
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      logic [CODE_BITS-1:0] flipped;
      logic [6:0] low;
      low = data_inject_half[i] ? 7'(ENTRY_BITS) : 7'd0;
      flipped = data_code[i];
      if (data_inject[i] != 2'd0) begin
        flipped[low] = ~flipped[low];
      end
      if (data_inject[i] == 2'd2) begin
        flipped[low + 7'd1] = ~flipped[low + 7'd1];
      end
      if (data_drain[i]) begin
        data_drain_address = data_drain_address | data_address[i];
        data_drain_word = data_drain_word | data_word[i];
        data_drain_code = data_drain_code | flipped;
      end
    end
  end

  assign share_drain_valid = |share_drain;
  assign data_drain_valid = |data_drain;

  // Count free entries
  always_comb begin
    share_free = COUNT_BITS'(SHARE_ENTRIES);
    data_free = COUNT_BITS'(DATA_ENTRIES);
    for (int i = 0; i < SHARE_ENTRIES; i++) begin
      share_free = share_free - COUNT_BITS'(share_valid[i]);
    end
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      data_free = data_free - COUNT_BITS'(data_valid[i]);
    end
  end

endmodule
