// Reset synchronizer

module rc_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n
);

  logic released;

  // Assert at once and release on the second edge
  rc_sync u_sync (
      .clk     (clk),
      .rst_n   (async_rst_n),
      .data_in (1'b1),
      .data_out(released)
  );

  // Bypass the synchronizer in test mode
  assign rst_n = test_mode ? async_rst_n : released;

endmodule
