// Network source port

module fdb_top_source #(
  parameter int WIDTH = 8,
  parameter int DESTINATIONS = 4,
  parameter int CREDITS = 3
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [DESTINATIONS-1:0] in_destinations,

  output logic [DESTINATIONS-1:0] link_valid,
  output logic [WIDTH-1:0] link_data,
  input  logic [DESTINATIONS-1:0] credit_return
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Register the message at the source
  logic head_valid;
  logic [WIDTH-1:0] head_data;
  logic [DESTINATIONS-1:0] head_destinations;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic [DESTINATIONS-1:0] spare_destinations;
  logic ready_q;
  logic push;
  logic head_pop;
  logic head_free;
  logic spare_valid_next;

  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;
  assign head_free = !head_valid || head_pop;

  always_comb begin
    spare_valid_next = spare_valid;
    if (head_free) begin
      spare_valid_next = 1'b0;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || push;
      end
      spare_valid <= spare_valid_next;
      ready_q <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head_data <= spare_data;
      head_destinations <= spare_destinations;
    end else if (head_free && push) begin
      head_data <= in_data;
      head_destinations <= in_destinations;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && push) begin
      spare_data <= in_data;
      spare_destinations <= in_destinations;
    end
  end

  // Send to every destination that still lacks the message and has a credit
  logic [CREDIT_BITS-1:0] credit [DESTINATIONS];
  logic [DESTINATIONS-1:0] delivered;
  logic [DESTINATIONS-1:0] has_credit;

  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_credit
    assign has_credit[d] = credit[d] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[d] <= CREDIT_BITS'(CREDITS);
      end else if (link_valid[d] && !credit_return[d]) begin
        credit[d] <= credit[d] - 1'b1;
      end else if (!link_valid[d] && credit_return[d]) begin
        credit[d] <= credit[d] + 1'b1;
      end
    end
  end

  assign link_valid = {DESTINATIONS{head_valid}} & head_destinations & ~delivered & has_credit;
  assign link_data = head_data;
  assign head_pop = head_valid && (head_destinations & ~delivered & ~link_valid) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= '0;
    end else if (head_pop) begin
      delivered <= '0;
    end else begin
      delivered <= delivered | link_valid;
    end
  end

endmodule
