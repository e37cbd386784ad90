// Two-flop synchronizer

module rc_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic data_in,
    output logic data_out
);

  logic stage_1;
  logic stage_2;

  // Resample in the destination clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= data_in;
      stage_2 <= stage_1;
    end
  end

  assign data_out = stage_2;

endmodule
