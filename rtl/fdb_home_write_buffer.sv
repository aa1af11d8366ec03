// Bank write buffer

module fdb_home_write_buffer
  import fdb_home_pkg::*;
#(
  parameter int ENTRIES = 4,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic deposit_valid,
  input  logic [ADDRESS_BITS-1:0] deposit_address,
  input  logic [WORDS:0] deposit_mask,
  input  logic [WORDS-1:0][CODE_BITS-1:0] deposit_words,
  input  logic [SHARE_WORD_BITS-1:0] deposit_share,
  input  logic [1:0] deposit_inject,
  input  logic [1:0] deposit_inject_word,
  input  logic deposit_inject_half,

  input  logic [1:0] hold_valid,
  input  logic [1:0][ADDRESS_BITS-1:0] hold_address,
  input  logic busy,

  input  logic [ADDRESS_BITS-1:0] forward_address,
  output logic forward_hit,
  output logic [WORDS-1:0][CODE_BITS-1:0] forward_words,
  output logic [SHARE_WORD_BITS-1:0] forward_share,

  output logic drain_valid,
  output logic [ADDRESS_BITS-1:0] drain_address,
  output logic [WORDS:0] drain_mask,
  output logic [WORDS-1:0][CODE_BITS-1:0] drain_words,
  output logic [SHARE_WORD_BITS-1:0] drain_share,

  output logic [COUNT_BITS-1:0] free_count
);

  logic [ENTRIES-1:0] valid;
  logic [ADDRESS_BITS-1:0] address [ENTRIES];
  logic [WORDS:0] mask [ENTRIES];
  logic [WORDS-1:0][CODE_BITS-1:0] words [ENTRIES];
  logic [SHARE_WORD_BITS-1:0] share [ENTRIES];
  logic [1:0] inject [ENTRIES];
  logic [1:0] inject_word [ENTRIES];
  logic inject_half [ENTRIES];

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] forward_match;
  logic [ENTRIES-1:0] drainable;
  logic [ENTRIES-1:0] drain_select;
  logic [ENTRIES-1:0] gated_clk;

  // Compare addresses
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] & (address[i] == deposit_address);
      forward_match[i] = valid[i] & (address[i] == forward_address);
      drainable[i] = valid[i];
      for (int k = 0; k < 2; k++) begin
        if (hold_valid[k] && hold_address[k] == address[i]) begin
          drainable[i] = 1'b0;
        end
      end
    end
  end

  // Merge into the entry of the same bucket, else take the lowest free one
  always_comb begin
    logic found;
    found = 1'b0;
    allocate = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid[i] && !found) begin
        allocate[i] = 1'b1;
        found = 1'b1;
      end
    end
    load = (|match) ? match : allocate;
    load = deposit_valid ? load : '0;
  end

  // Pick the lowest entry that no read in flight still needs
  always_comb begin
    logic found;
    found = 1'b0;
    drain_select = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drainable[i] && !found && !busy) begin
        drain_select[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign drain_valid = |drain_select;

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~drain_select) | load;
    end
  end

  // Entry contents, each behind its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    fdb_clock_gate u_gate (
      .clk(clk),
      .enable(load[i]),
      .test_mode(test_mode),
      .gated_clk(gated_clk[i])
    );

    logic [ADDRESS_BITS-1:0] entry_address;
    logic [WORDS:0] entry_mask;
    logic [WORDS-1:0][CODE_BITS-1:0] entry_words;
    logic [SHARE_WORD_BITS-1:0] entry_share;
    logic [1:0] entry_inject;
    logic [1:0] entry_inject_word;
    logic entry_inject_half;

    always_ff @(posedge gated_clk[i]) begin
      entry_address <= deposit_address;
      entry_words <= deposit_words;
      entry_share <= deposit_share;
      if (valid[i] && !drain_select[i]) begin
        entry_mask <= entry_mask | deposit_mask;
      end else begin
        entry_mask <= deposit_mask;
      end
      if (deposit_inject != 2'd0) begin
        entry_inject <= deposit_inject;
        entry_inject_word <= deposit_inject_word;
        entry_inject_half <= deposit_inject_half;
      end else if (!valid[i] || drain_select[i]) begin
        entry_inject <= 2'd0;
      end
    end

    assign address[i] = entry_address;
    assign mask[i] = entry_mask;
    assign words[i] = entry_words;
    assign share[i] = entry_share;
    assign inject[i] = entry_inject;
    assign inject_word[i] = entry_inject_word;
    assign inject_half[i] = entry_inject_half;
  end

  // Forward the newest image of a bucket
  always_comb begin
    forward_words = '0;
    forward_share = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      forward_words = forward_words | (words[i] & {(WORDS*CODE_BITS){forward_match[i]}});
      forward_share = forward_share | (share[i] & {SHARE_WORD_BITS{forward_match[i]}});
    end
  end

  assign forward_hit = |forward_match;

  // Drain one entry, flipping the injected bits on their way to the macro
  always_comb begin
    drain_address = '0;
    drain_mask = '0;
    drain_words = '0;
    drain_share = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [WORDS-1:0][CODE_BITS-1:0] flipped;
      flipped = words[i];
      for (int w = 0; w < WORDS; w++) begin
        if (inject[i] != 2'd0 && inject_word[i] == 2'(w)) begin
          flipped[w][inject_half[i] ? ENTRY_BITS : 0] = ~flipped[w][inject_half[i] ? ENTRY_BITS : 0];
          if (inject[i] == 2'd2) begin
            flipped[w][inject_half[i] ? ENTRY_BITS + 1 : 1] = ~flipped[w][inject_half[i] ? ENTRY_BITS + 1 : 1];
          end
        end
      end
      drain_address = drain_address | (address[i] & {ADDRESS_BITS{drain_select[i]}});
      drain_mask = drain_mask | (mask[i] & {(WORDS + 1){drain_select[i]}});
      drain_words = drain_words | (flipped & {(WORDS*CODE_BITS){drain_select[i]}});
      drain_share = drain_share | (share[i] & {SHARE_WORD_BITS{drain_select[i]}});
    end
  end

  // Count free entries
  always_comb begin
    free_count = COUNT_BITS'(ENTRIES);
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count - COUNT_BITS'(valid[i]);
    end
  end

endmodule
