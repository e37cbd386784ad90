// Registers, counters and SRAM debug window

module rc_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        bridge_req_valid,
    input  logic        bridge_write,
    input  logic [11:2] bridge_address,
    input  logic [31:0] bridge_wdata,
    output logic        bridge_ack,
    output logic [31:0] bridge_rdata,
    output logic        bridge_error,
    input  logic        core_ready,
    input  logic        count_add_done,
    input  logic        count_add_refused,
    input  logic        count_add_rejected,
    input  logic        count_drop_done,
    input  logic        count_drop_rejected,
    input  logic        count_frame,
    input  logic        count_parity_error,
    input  logic        count_stall,
    input  logic        engine_idle,
    input  logic        engine_halted,
    output logic        halt_request,
    output logic        irq_core,
    output logic        debug_valid,
    output logic        debug_write,
    output logic [1:0]  debug_memory,
    output logic [2:0]  debug_bank,
    output logic [7:0]  debug_address,
    output logic [63:0] debug_wdata,
    input  logic        debug_done,
    input  logic        debug_error,
    input  logic [63:0] debug_rdata
);

  // Word addresses
  localparam logic [11:2] ADDRESS_ID              = 10'h000;
  localparam logic [11:2] ADDRESS_CONTROL         = 10'h001;
  localparam logic [11:2] ADDRESS_STATUS          = 10'h002;
  localparam logic [11:2] ADDRESS_IRQ_STATUS      = 10'h003;
  localparam logic [11:2] ADDRESS_IRQ_ENABLE      = 10'h004;
  localparam logic [11:2] ADDRESS_ADDS_DONE       = 10'h008;
  localparam logic [11:2] ADDRESS_ADDS_REFUSED    = 10'h009;
  localparam logic [11:2] ADDRESS_ADDS_REJECTED   = 10'h00A;
  localparam logic [11:2] ADDRESS_DROPS_DONE      = 10'h00B;
  localparam logic [11:2] ADDRESS_DROPS_REJECTED  = 10'h00C;
  localparam logic [11:2] ADDRESS_FRAMES          = 10'h00D;
  localparam logic [11:2] ADDRESS_PARITY_ERRORS   = 10'h00E;
  localparam logic [11:2] ADDRESS_STALL_CYCLES    = 10'h00F;
  localparam logic [11:2] ADDRESS_RESERVED        = 10'h010;
  localparam logic [11:2] ADDRESS_DEBUG_ADDRESS   = 10'h020;
  localparam logic [11:2] ADDRESS_DEBUG_COMMAND   = 10'h021;
  localparam logic [11:2] ADDRESS_DEBUG_DATA_LOW  = 10'h022;
  localparam logic [11:2] ADDRESS_DEBUG_DATA_HIGH = 10'h023;

  localparam logic [31:0] ID_VALUE = 32'h4252_0100;

  // Memory codes
  localparam logic [1:0] MEMORY_AVAILABILITY = 2'd0;
  localparam logic [1:0] MEMORY_RESERVED     = 2'd3;

  logic        capture_clock;
  logic        access_clock;
  logic        access_enable;
  logic        debug_valid_next;
  logic        bridge_ack_next;
  logic [7:0]  counter_enable;
  logic        command_pending;
  logic        command_write;
  logic [11:2] command_address;
  logic [31:0] command_data;
  logic        debug_aborted;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [7:0]  counter_pulse;
  logic [7:0]  counter_clock;
  logic        idle;
  logic        access_start;
  logic        command_live;
  logic        register_write;
  logic        address_mapped;
  logic [31:0] read_value;
  logic        debug_command;
  logic        debug_read_asked;
  logic        debug_write_asked;
  logic        debug_range_error;
  logic        debug_issue;
  logic        debug_refused;
  logic        debug_dropped;
  logic        debug_complete;
  logic        debug_load;
  logic [63:0] debug_read_held;
  logic        answer;

  // Accept one access at a time
  assign idle         = !command_pending & !debug_valid & !bridge_ack;
  assign access_start = idle & bridge_req_valid & core_ready;

  // Capture the held command while the request is seen
  // The bridge holds the command steady while its request is high, so the
  // synchronized request serves as the enable and every load takes the
  // same value.
  rc_clock_gate capture_gate (
      .clk      (clk),
      .enable   (bridge_req_valid),
      .test_mode(test_mode),
      .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    command_write   <= bridge_write;
    command_address <= bridge_address;
    command_data    <= bridge_wdata;
  end

  // Run access logic only while a request is open
  // The enable is registered from the next cycle's state. It lags the
  // synchronized request by a cycle, which is why the pending flag runs on
  // the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
    end else begin
      access_enable <= bridge_req_valid | debug_valid_next | bridge_ack_next;
    end
  end

  rc_clock_gate access_gate (
      .clk      (clk),
      .enable   (access_enable),
      .test_mode(test_mode),
      .gated_clk(access_clock)
  );

  // Drop the command if the request fell in the meantime
  assign command_live   = command_pending & bridge_req_valid;
  assign register_write = command_live & command_write;

  // Decode the read value
  always_comb begin
    read_value     = 32'd0;
    address_mapped = 1'b1;
    case (command_address)
      ADDRESS_ID:              read_value = ID_VALUE;
      ADDRESS_CONTROL:         read_value = {31'd0, halt_request};
      ADDRESS_STATUS:          read_value = {29'd0, !engine_idle, engine_halted, core_ready};
      ADDRESS_IRQ_STATUS:      read_value = {30'd0, irq_status};
      ADDRESS_IRQ_ENABLE:      read_value = {30'd0, irq_enable};
      ADDRESS_ADDS_DONE:       read_value = counter[0].value;
      ADDRESS_ADDS_REFUSED:    read_value = counter[1].value;
      ADDRESS_ADDS_REJECTED:   read_value = counter[2].value;
      ADDRESS_DROPS_DONE:      read_value = counter[3].value;
      ADDRESS_DROPS_REJECTED:  read_value = counter[4].value;
      ADDRESS_FRAMES:          read_value = counter[5].value;
      ADDRESS_PARITY_ERRORS:   read_value = counter[6].value;
      ADDRESS_STALL_CYCLES:    read_value = counter[7].value;
      ADDRESS_RESERVED:        read_value = 32'd0;
      ADDRESS_DEBUG_ADDRESS:   read_value = {14'd0, debug_memory, 5'd0, debug_bank, debug_address};
      ADDRESS_DEBUG_COMMAND:   read_value = 32'd0;
      ADDRESS_DEBUG_DATA_LOW:  read_value = debug_wdata[31:0];
      ADDRESS_DEBUG_DATA_HIGH: read_value = debug_wdata[63:32];
      default:                 address_mapped = 1'b0;
    endcase
  end

  // Check the debug command
  // A command with both bits set is refused, so the order of the read and
  // the write never has to be defined.
  assign debug_command     = register_write & (command_address == ADDRESS_DEBUG_COMMAND);
  assign debug_read_asked  = command_data[0];
  assign debug_write_asked = command_data[1];
  assign debug_range_error = (debug_memory == MEMORY_RESERVED)
                           | ((debug_memory == MEMORY_AVAILABILITY) & (debug_address[7:6] != 2'd0))
                           | ((debug_memory != MEMORY_AVAILABILITY) & debug_bank[2]);
  assign debug_issue       = debug_command & (debug_read_asked ^ debug_write_asked) & !debug_range_error;
  assign debug_refused     = debug_command & ((debug_read_asked & debug_write_asked) | ((debug_read_asked | debug_write_asked) & debug_range_error));

  // Finish the debug access
  // The SRAM side holds its access until debug_done, so a dropped request
  // only suppresses the acknowledge and the data load.
  assign debug_dropped  = debug_aborted | !bridge_req_valid;
  assign debug_complete = debug_valid & debug_done & !debug_dropped;

  // Acknowledge a finished access
  assign answer = (command_live & !debug_issue) | debug_complete;

  // Step the access state
  assign debug_valid_next = debug_issue | (debug_valid & !debug_done);
  assign bridge_ack_next  = answer | (bridge_ack & bridge_req_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= access_start;
    end
  end

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      debug_valid     <= 1'b0;
      debug_write     <= 1'b0;
      debug_aborted   <= 1'b0;
      bridge_ack      <= 1'b0;
    end else begin
      debug_valid     <= debug_valid_next;
      debug_aborted   <= debug_valid & !debug_done & debug_dropped;
      bridge_ack      <= bridge_ack_next;
      if (debug_issue) begin
        debug_write <= debug_write_asked;
      end
    end
  end

  // Hold the answer for the bridge
  // These flops have no reset and load only with the acknowledge, so the
  // pclk side never sees them change while it samples them.
  always_ff @(posedge access_clock) begin
    if (answer) begin
      bridge_rdata <= (command_live & !command_write) ? read_value : 32'd0;
      bridge_error <= command_live ? (!address_mapped | debug_refused) : debug_error;
    end
  end

  // Write control and debug registers
  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      halt_request  <= 1'b0;
      irq_enable    <= 2'd0;
      debug_memory  <= 2'd0;
      debug_bank    <= 3'd0;
      debug_address <= 8'd0;
      debug_wdata   <= 64'd0;
    end else begin
      irq_enable <= irq_enable_next;
      if (register_write & (command_address == ADDRESS_CONTROL)) begin
        halt_request <= command_data[0];
      end
      if (register_write & (command_address == ADDRESS_DEBUG_ADDRESS)) begin
        debug_memory  <= command_data[17:16];
        debug_bank    <= command_data[10:8];
        debug_address <= command_data[7:0];
      end
      if (register_write & (command_address == ADDRESS_DEBUG_DATA_LOW)) begin
        debug_wdata[31:0] <= command_data;
      end
      if (register_write & (command_address == ADDRESS_DEBUG_DATA_HIGH)) begin
        debug_wdata[63:32] <= command_data;
      end
      if (debug_load) begin
        debug_wdata <= debug_read_held;
      end
    end
  end

  // Load a finished debug read one cycle after its acknowledge
  // The read data is held every cycle of the access, so the late done
  // from the SRAM side only gates a single flop. The bridge answers the
  // next access several cycles later, so the data registers are loaded
  // long before they can be read.
  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      debug_load <= 1'b0;
    end else begin
      debug_load <= debug_complete & !debug_write & !debug_error;
    end
  end

  always_ff @(posedge access_clock) begin
    if (debug_valid & !debug_write) begin
      debug_read_held <= debug_rdata;
    end
  end

  // Set, clear and enable interrupt causes
  // An event in the cycle of a clearing write stays set, so it is never lost.
  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (register_write & (command_address == ADDRESS_IRQ_STATUS)) begin
      irq_status_next = irq_status & ~command_data[1:0];
    end
    if (register_write & (command_address == ADDRESS_IRQ_ENABLE)) begin
      irq_enable_next = command_data[1:0];
    end
    irq_status_next = irq_status_next | {count_parity_error, count_add_refused};
  end

  // Register the interrupt for its synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'd0;
      irq_core   <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_core   <= |(irq_status_next & irq_enable_next);
    end
  end

  // Count events
  // Each counter sits behind its own gate, which opens only on its increment.
  // The gate enables are the registered event pulses, so a counter steps one
  // cycle after its event. An APB read can't tell, as it reaches the core
  // through the request synchronizer.
  assign counter_pulse = {count_stall,
                          count_parity_error,
                          count_frame,
                          count_drop_rejected,
                          count_drop_done,
                          count_add_rejected,
                          count_add_refused,
                          count_add_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_enable <= 8'd0;
    end else begin
      counter_enable <= counter_pulse;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : counter
    logic [31:0] value;

    rc_clock_gate counter_gate (
        .clk      (clk),
        .enable   (counter_enable[index]),
        .test_mode(test_mode),
        .gated_clk(counter_clock[index])
    );

    always_ff @(posedge counter_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end
  end

endmodule
