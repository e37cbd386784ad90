// Clock gate wrapper

module rc_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gated_clk
);

  // Latch-based gate from the kit
  sg13g2_slgcp_1 u_cell (
      .GCLK(gated_clk),
      .GATE(enable),
      .CLK (clk),
      .SCE (test_mode)
  );

endmodule
