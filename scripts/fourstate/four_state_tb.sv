// Four-state reset bench
`timescale 1ns/1ps

module four_state_tb;

  localparam logic [31:0] ID_VALUE = 32'h4252_0100;
  localparam int INIT_LIMIT_CYCLES = 400;
  localparam int APB_LIMIT_CYCLES = 60;

  real clk_period_ns;
  real pclk_period_ns;
  real reset_ns;

  // Ports in functional mode
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg [11:0] apb_paddr = 12'h0;
  wire [7:0] scan_out;
  wire req_ready;
  wire res_valid;
  wire res_last;
  wire [63:0] res_data;
  wire frame_ack;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  barreleye_rc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_last(1'b0),
    .req_data(64'h0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_last(res_last),
    .res_data(res_data),
    .frame_req(1'b0),
    .frame_ack(frame_ack),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  // Clocks from the first edge on
  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns)) clk_period_ns = 0.0;
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period_ns)) pclk_period_ns = 0.0;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 0.0;
    if (clk_period_ns <= 0.0 || pclk_period_ns <= 0.0 || reset_ns <= 0.0) begin
      $display("four_state_tb: give +clk_period_ns, +pclk_period_ns and +reset_ns");
      $finish;
    end
  end

  initial begin
    #(0.5);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.1);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Output checks from the moment each reset falls
  // Both resets assert asynchronously, so every control output must be known at once and from then on.
  reg core_judged = 1'b0;
  reg apb_judged = 1'b0;
  integer core_samples = 0;
  integer apb_samples = 0;
  integer unknown_count = 0;

  task report_unknown(input string name, input string value);
    begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 20)
        $display("four_state_tb: %0.1f ns: %0s is %0s", $realtime, name, value);
    end
  endtask

  task judge_core;
    begin
      core_samples = core_samples + 1;
      if ((^req_ready) === 1'bx) report_unknown("req_ready", $sformatf("%b", req_ready));
      if ((^res_valid) === 1'bx) report_unknown("res_valid", $sformatf("%b", res_valid));
      if ((^frame_ack) === 1'bx) report_unknown("frame_ack", $sformatf("%b", frame_ack));
      if (res_valid === 1'b1 && (^res_last) === 1'bx) report_unknown("res_last", $sformatf("%b", res_last));
      if (res_valid === 1'b1 && (^res_data) === 1'bx) report_unknown("res_data", $sformatf("%b", res_data));
    end
  endtask

  task judge_apb;
    begin
      apb_samples = apb_samples + 1;
      if ((^apb_pready) === 1'bx) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ((^apb_pslverr) === 1'bx) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ((^irq) === 1'bx) report_unknown("irq", $sformatf("%b", irq));
      if ((apb_pready === 1'b1 || presetn === 1'b0) && (^apb_prdata) === 1'bx)
        report_unknown("apb_prdata", $sformatf("%b", apb_prdata));
    end
  endtask

  always @(negedge clk) begin
    if (core_judged) judge_core;
  end

  always @(negedge pclk) begin
    if (apb_judged) judge_apb;
  end

  // Count unknown control outputs before the resets
  function automatic int unknown_before();
    return ((^req_ready) === 1'bx) + ((^res_valid) === 1'bx) + ((^frame_ack) === 1'bx)
           + ((^apb_pready) === 1'bx) + ((^apb_pslverr) === 1'bx) + ((^irq) === 1'bx);
  endfunction

  // Sequence
  integer waited;
  reg [31:0] read_data;
  reg read_error;

  initial begin
    #(1.0);
    $display("four_state_tb: clocks run with every flop and SRAM output unknown");
    repeat (3) @(posedge pclk);
    @(negedge clk);
    #(1.0);
    $display("four_state_tb: %0d of 6 control outputs unknown before the resets", unknown_before());

    // Apply both resets at the minimum length
    $display("four_state_tb: %0.1f ns: rst_n and presetn low for %0.1f ns", $realtime, reset_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(0.5);
    core_judged = 1'b1;
    apb_judged = 1'b1;
    judge_core;
    judge_apb;
    #(reset_ns - 0.5);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("four_state_tb: %0.1f ns: resets released", $realtime);

    // Wait for initialization
    waited = 0;
    while (req_ready !== 1'b1 && waited < INIT_LIMIT_CYCLES) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (req_ready === 1'b1)
      $display("four_state_tb: %0.1f ns: req_ready high %0d clk edges after the release", $realtime, waited);
    else
      $display("four_state_tb: error: req_ready did not rise within %0d clk cycles", INIT_LIMIT_CYCLES);

    // Read the identifier over APB
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < APB_LIMIT_CYCLES) begin
      @(posedge pclk);
      waited = waited + 1;
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (waited >= APB_LIMIT_CYCLES)
      $display("four_state_tb: error: the APB read of ID did not end");
    else if (read_data !== ID_VALUE || read_error !== 1'b0)
      $display("four_state_tb: error: ID read %h with pslverr %b, expected %h", read_data, read_error, ID_VALUE);
    else
      $display("four_state_tb: %0.1f ns: ID read %h", $realtime, read_data);
    repeat (4) @(posedge pclk);

    // Summarize
    // scan_out carries chain data only in shift, and a chain may end on a flop without reset, so it is not judged.
    $display("four_state_tb: scan_out %b at the end, not judged in functional mode", scan_out);
    $display("four_state_tb: %0d clk and %0d pclk samples judged, %0d unknown", core_samples, apb_samples,
             unknown_count);
    $display("four_state_tb: done");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20000.0);
    $display("four_state_tb: error: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
