// APB bridge to the core clock

module rc_apb_bridge (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,
    input  logic        irq_core,
    input  logic        core_ready,
    output logic        bridge_req_valid,
    output logic        bridge_write,
    output logic [11:2] bridge_address,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_ack,
    input  logic [31:0] bridge_rdata,
    input  logic        bridge_error
);

  logic       apb_reset_n;
  logic       acknowledge_seen;
  logic       core_ready_seen;
  logic       request;
  logic [1:0] refill_count;
  logic       link_ready;
  logic       transfer_start;
  logic       start_refused;
  logic       request_raise;
  logic       completion;
  logic       abort;
  logic       response;
  logic       hold_clock;
  logic       response_clock;
  logic       unused_inputs;

  // Release the APB reset in pclk
  rc_reset_sync apb_reset_sync (
      .clk        (pclk),
      .async_rst_n(presetn),
      .test_mode  (test_mode),
      .rst_n      (apb_reset_n)
  );

  // Synchronize core flags into pclk
  rc_sync acknowledge_sync (
      .clk     (pclk),
      .rst_n   (apb_reset_n),
      .data_in (bridge_ack),
      .data_out(acknowledge_seen)
  );

  rc_sync core_ready_sync (
      .clk     (pclk),
      .rst_n   (apb_reset_n),
      .data_in (core_ready),
      .data_out(core_ready_seen)
  );

  rc_sync irq_sync (
      .clk     (pclk),
      .rst_n   (apb_reset_n),
      .data_in (irq_core),
      .data_out(irq)
  );

  // Synchronize the request into clk
  rc_sync request_sync (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .data_in (request),
      .data_out(bridge_req_valid)
  );

  // Wait for the acknowledge synchronizer to refill
  // After reset the synchronizer holds its reset value for two edges, so the
  // third consecutive low sample is the first one taken from the core side.
  assign link_ready = refill_count == 2'd3;

  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      refill_count <= 2'd0;
    end else if (!link_ready) begin
      if (acknowledge_seen) begin
        refill_count <= 2'd0;
      end else begin
        refill_count <= refill_count + 2'd1;
      end
    end
  end

  // Start in the setup phase
  // A transfer whose setup phase passed while the bridge was not ready starts
  // in its access phase, so the enable phase needs no separate decode.
  assign transfer_start = link_ready & apb_psel & !request & !apb_pready & !acknowledge_seen;
  assign start_refused  = transfer_start & !core_ready_seen;
  assign request_raise  = transfer_start & core_ready_seen;

  // End on acknowledge or core reset
  assign completion = request & acknowledge_seen;
  assign abort      = request & !acknowledge_seen & !core_ready_seen;
  assign response   = completion | abort | start_refused;

  // Drive the request and the response
  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      request     <= request_raise | (request & !response);
      apb_pready  <= response;
      apb_pslverr <= start_refused | abort | (completion & bridge_error);
    end
  end

  // Ignore the byte offset and the enable phase
  assign unused_inputs = apb_penable | (|apb_paddr[1:0]);

  // Hold address and write data for the core
  // These flops have no reset and load only when the request rises, so the
  // core side never sees them change while it samples them. Their gate keeps
  // the same-cycle enable, as the command is taken in its setup phase.
  rc_clock_gate hold_gate (
      .clk      (pclk),
      .enable   (request_raise),
      .test_mode(test_mode),
      .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    bridge_write   <= apb_pwrite;
    bridge_address <= apb_paddr[11:2];
    bridge_wdata   <= apb_pwdata;
  end

  // Capture read data on the acknowledge
  // The gate keeps the same-cycle enable, as a setup phase that the core
  // can't take is answered at once.
  rc_clock_gate response_gate (
      .clk      (pclk),
      .enable   (response),
      .test_mode(test_mode),
      .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_prdata <= 32'd0;
    end else if (completion) begin
      apb_prdata <= bridge_rdata;
    end else begin
      apb_prdata <= 32'd0;
    end
  end

endmodule
