// 64-bit population count, two stages

module rc_popcount (
    input  logic        clk,
    input  logic [63:0] bits,
    output logic [6:0]  count
);

  logic [3:0][4:0]      group_sum;
  logic [3:0][4:0]      group_count;
  logic [1:0][5:0]      half_sum;

  // Count each 16-bit group as a balanced adder tree
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [7:0][1:0] pair_sum;
    logic [3:0][2:0] nibble_sum;
    logic [1:0][3:0] byte_sum;

    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      assign pair_sum[pair] = {1'b0, bits[16 * group + 2 * pair]} + {1'b0, bits[16 * group + 2 * pair + 1]};
    end

    for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
      assign nibble_sum[nibble] = {1'b0, pair_sum[2 * nibble]} + {1'b0, pair_sum[2 * nibble + 1]};
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign byte_sum[half] = {1'b0, nibble_sum[2 * half]} + {1'b0, nibble_sum[2 * half + 1]};
    end

    assign group_sum[group] = {1'b0, byte_sum[0]} + {1'b0, byte_sum[1]};
  end

  // Register the group counts
  always_ff @(posedge clk) begin
    group_count <= group_sum;
  end

  // Add the group counts in the second stage
  assign half_sum[0] = {1'b0, group_count[0]} + {1'b0, group_count[1]};
  assign half_sum[1] = {1'b0, group_count[2]} + {1'b0, group_count[3]};
  assign count       = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};

endmodule
