// Home status counters

module fdb_home_counters
  import fdb_pkg::*;
  import fdb_home_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  events_t [SHARDS-1:0] events,
  output logic [8*16-1:0] counters
);

  localparam int COUNTERS = 8;

  logic [4:0] increment [COUNTERS];
  logic [15:0] count [COUNTERS];

  // Add the events of every shard
  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      increment[n] = '0;
    end
    for (int s = 0; s < SHARDS; s++) begin
      increment[0] += 5'(events[s].learn);
      increment[1] += 5'(events[s].learn_dropped);
      increment[2] += 5'(events[s].table_full);
      increment[3] += 5'(events[s].move);
      increment[4] += 5'(events[s].move_dropped);
      increment[5] += 5'(events[s].corrected);
      increment[6] += 5'(events[s].uncorrectable);
      increment[7] += 5'(events[s].age_out);
    end
  end

  // Saturate at the top
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, count[n]} + 17'(increment[n]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[n] <= '0;
      end else begin
        count[n] <= sum[16] ? 16'hffff : sum[15:0];
      end
    end

    assign counters[16 * n +: 16] = count[n];
  end

endmodule
