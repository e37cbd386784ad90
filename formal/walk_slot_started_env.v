// Proof top with the core clock

module walk_slot_started_env;

  reg clk = 1'b0;

  // Toggle the core clock in every solver step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Hold the test pins in functional mode and leave every other input free
  walk_slot_started_props u_props (
      .clk      (clk),
      .test_mode(1'b0),
      .scan_en  (1'b0)
  );

endmodule
