// barreleye-rc top-level testbench
`timescale 1ns/1ps

module barreleye_rc_tb;

  // command opcodes, written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PRINT = 8'h01;
  localparam logic [7:0] OP_SEND = 8'h02;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h03;
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h04;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h05;
  localparam logic [7:0] OP_APB_WRITE = 8'h06;
  localparam logic [7:0] OP_APB_READ = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_READY_MODE = 8'h09;
  localparam logic [7:0] OP_VALID_MODE = 8'h0A;
  localparam logic [7:0] OP_FRAME = 8'h0B;
  localparam logic [7:0] OP_FRAME_WAIT = 8'h0C;
  localparam logic [7:0] OP_FRAME_PERIODIC = 8'h0D;
  localparam logic [7:0] OP_CHECK_FRAME = 8'h0E;
  localparam logic [7:0] OP_CORE_RESET = 8'h0F;
  localparam logic [7:0] OP_BOTH_RESET = 8'h10;
  localparam logic [7:0] OP_APB_RESET = 8'h11;
  localparam logic [7:0] OP_MEASURE_OFFSET = 8'h12;
  localparam logic [7:0] OP_CHECK_OFFSET = 8'h13;
  localparam logic [7:0] OP_CHECK_INTERVAL = 8'h14;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h15;
  localparam logic [7:0] OP_BOUND_START = 8'h16;
  localparam logic [7:0] OP_BOUND_CHECK = 8'h17;
  localparam logic [7:0] OP_CHECK_DELIVERED = 8'h18;
  localparam logic [7:0] OP_CHECK_RESTART = 8'h19;
  localparam logic [7:0] OP_READ_FRAMES = 8'h1A;
  localparam logic [7:0] OP_WORKLOAD_FIGURES = 8'h1B;
  localparam logic [7:0] OP_IDLE_WINDOW = 8'h1C;
  localparam logic [7:0] OP_MEASURE_DEBUG_READ = 8'h1D;
  localparam logic [7:0] OP_PRESET_IN_DEBUG_READ = 8'h1E;
  localparam logic [7:0] OP_MEASURE_APB_WRITE = 8'h1F;
  localparam logic [7:0] OP_RESET_IN_TRANSFER = 8'h20;
  localparam logic [7:0] OP_CHECK_INIT = 8'h21;
  localparam logic [7:0] OP_CHECK_LATENCY = 8'h22;
  localparam logic [7:0] OP_TEST_MODE = 8'h23;
  localparam logic [7:0] OP_DEBUG_READ_AT_START = 8'h24;
  localparam logic [7:0] OP_CHECK_START_SWEEP = 8'h25;
  localparam logic [7:0] OP_DEBUG_READ_AT_DECISION = 8'h26;
  localparam logic [7:0] OP_CHECK_DECISION_SWEEP = 8'h27;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_FRAMES = 64;
  localparam int FRAME_CYCLES = 17280;
  localparam int ADD_INTERVAL_LIMIT = 66;
  localparam int ADDS_PER_FRAME_MINIMUM = 256;
  localparam int INIT_CYCLES = 259;
  localparam int SYNC_STAGES = 2;
  localparam int RESULT_OFFSET = 62;
  localparam int COPY_LATENCY = 69;
  localparam int SKIP_LATENCY = 3;
  localparam int AVAILABILITY_ISSUE_CYCLES = 17;
  localparam int WAIT_LIMIT_CYCLES = 150000;
  localparam real RESET_NS = 80.0;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real SETUP_PHASE_NS = 2.0;
  localparam real SETUP_PHASE_WIDTH_NS = 1.0;

  // registers
  localparam logic [11:0] REG_FRAMES = 12'h034;
  localparam logic [11:0] REG_DEBUG_COMMAND = 12'h084;
  localparam logic [11:0] REG_DEBUG_DATA_LOW = 12'h088;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_DEBUG_DATA_HIGH = 12'h08C;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic req_valid;
  logic req_ready;
  logic req_last;
  logic [63:0] req_data;
  logic res_valid;
  logic res_ready;
  logic res_last;
  logic [63:0] res_data;
  logic frame_req = 1'b0;
  logic frame_ack;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  // bench state
  string test_name;
  real period_ns;
  longint cycle = 0;
  int errors = 0;
  logic finished = 1'b0;
  logic [127:0] commands [0:MAX_COMMANDS-1];
  int release_count = 0;
  int valid_mode = 0;
  int gap_percent = 0;
  int ready_mode = 0;
  int stall_percent = 0;
  logic flush = 1'b0;
  int flush_request = 0;
  int flush_request_beat = 0;
  int flush_result = 0;
  int flush_result_beat = 0;
  logic core_in_reset = 1'b1;
  logic test_mode_next = 1'b0;
  int accepted_count;
  int delivered_count;
  logic mid_result;
  int monitor_errors;

  barreleye_rc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_last(req_last),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .frame_req(frame_req),
    .frame_ack(frame_ack),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  barreleye_rc_request_driver requests (
    .clk(clk),
    .cycle(cycle),
    .release_count(release_count),
    .valid_mode(valid_mode),
    .gap_percent(gap_percent),
    .flush(flush),
    .flush_request(flush_request),
    .flush_beat(flush_request_beat),
    .req_valid(req_valid),
    .req_last(req_last),
    .req_data(req_data),
    .req_ready(req_ready),
    .accepted_count(accepted_count)
  );

  barreleye_rc_result_monitor results (
    .clk(clk),
    .cycle(cycle),
    .core_in_reset(core_in_reset),
    .ready_mode(ready_mode),
    .stall_percent(stall_percent),
    .frame_req(frame_hold_ready),
    .flush(flush),
    .flush_result(flush_result),
    .flush_beat(flush_result_beat),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .delivered_count(delivered_count),
    .mid_result(mid_result),
    .errors(monitor_errors)
  );

  barreleye_rc_apb_master apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR [%0t] cycle %0d: %s", $realtime, cycle, message);
    if (errors + monitor_errors > 30) finish_run();
  endtask

  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1'b1;
    total = errors + monitor_errors;
    $display("[%0t] cycle %0d: %0d requests accepted, %0d results checked, %0d errors", $realtime, cycle,
             accepted_count, delivered_count, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // core clock from +period_ns, APB clock at 50 MHz on its own phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.233;
    #(0.5);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.1);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // frame driver: four-phase handshake, on command or every frame period
  typedef enum int {FRAME_IDLE, FRAME_PREPARE, FRAME_REQUEST, FRAME_RELEASE} frame_state_type;
  frame_state_type frame_state = FRAME_IDLE;
  logic frame_hold_ready;
  logic frame_start = 1'b0;
  logic frame_periodic = 1'b0;
  longint frame_next_cycle = 0;
  longint frame_rise_cycle = 0;
  longint frame_ack_cycle = 0;
  int frame_latency = 0;
  int frame_results_at_ack = 0;
  int frames_seen = 0;
  int periodic_rises = 0;
  longint periodic_rise_cycle [0:MAX_FRAMES-1];
  realtime periodic_rise_time [0:MAX_FRAMES-1];
  int copy_latency_minimum = 1 << 30;
  int skip_latency_maximum = -1;

  assign frame_hold_ready = frame_state != FRAME_IDLE;

  always @(posedge clk) begin
    if (core_in_reset) begin
      frame_state <= FRAME_IDLE;
      frame_req <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      case (frame_state)
        FRAME_IDLE: begin
          if (frame_ack) fail("frame_ack high with no frame_req");
          if (frame_start || (frame_periodic && cycle >= frame_next_cycle)) begin
            if (frame_periodic && cycle >= frame_next_cycle) begin
              if (periodic_rises < MAX_FRAMES) begin
                periodic_rise_cycle[periodic_rises] = cycle + 1;
                periodic_rise_time[periodic_rises] = $realtime + period_ns;
              end
              periodic_rises++;
              frame_next_cycle <= frame_next_cycle + FRAME_CYCLES;
            end
            frame_start <= 1'b0;
            frame_state <= FRAME_PREPARE;
          end
        end

        // hold res_ready high one cycle ahead of frame_req
        FRAME_PREPARE: begin
          frame_req <= 1'b1;
          frame_rise_cycle <= cycle;
          frame_state <= FRAME_REQUEST;
        end

        FRAME_REQUEST: begin
          if (frame_ack) begin
            frame_ack_cycle <= cycle;
            frame_latency <= int'(cycle - frame_rise_cycle);
            frame_results_at_ack <= delivered_count;
            frames_seen <= frames_seen + 1;
            if (res_valid || mid_result) fail("frame_ack rose while a result was still leaving");
            frame_req <= 1'b0;
            frame_state <= FRAME_RELEASE;
          end
        end

        FRAME_RELEASE: begin
          if (!frame_ack) frame_state <= FRAME_IDLE;
        end

        default: frame_state <= FRAME_IDLE;
      endcase
    end
  end

  // outputs held low while the core is in reset
  logic [1:0] core_reset_age = '0;
  longint release_cycle = 0;
  logic waiting_init = 1'b0;
  int init_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_age != 2'd3) core_reset_age <= core_reset_age + 1;
      if (core_reset_age >= 2'd2 && (req_ready !== 1'b0 || res_valid !== 1'b0 || frame_ack !== 1'b0))
        fail("req_ready, res_valid or frame_ack not low during rst_n");
      waiting_init <= 1'b0;
    end else begin
      if (core_reset_age != 2'd0) begin
        release_cycle <= cycle;
        waiting_init <= 1'b1;
      end else if (waiting_init && req_ready) begin
        init_cycles <= int'(cycle - release_cycle);
        waiting_init <= 1'b0;
      end
      core_reset_age <= '0;
    end
  end

  // APB outputs held low while presetn is low
  logic presetn_was_low = 1'b0;

  always @(posedge pclk) begin
    if (!presetn && presetn_was_low) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0 || irq !== 1'b0)
        fail("apb_pready, apb_pslverr, apb_prdata or irq not low during presetn");
    end
    presetn_was_low <= !presetn;
  end

  // outstanding requests while the result port is stalled
  logic bound_active = 1'b0;
  int bound_maximum = 0;

  longint bound_last_growth = 0;

  always @(posedge clk) begin
    if (bound_active && accepted_count - delivered_count > bound_maximum) begin
      bound_maximum <= accepted_count - delivered_count;
      bound_last_growth <= cycle;
    end
  end

  // progress
  always @(posedge clk) begin
    if (cycle % 20000 == 0 && cycle != 0)
      $display("[%0t] cycle %0d: %0d requests accepted, %0d results checked", $realtime, cycle,
               accepted_count, delivered_count);
  end

  // watchdog
  initial begin
    #(3_000_000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // waits with a limit
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_header(input int index);
    int waited;
    waited = 0;
    while (!results.header_seen[index]) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT_CYCLES) begin
        fail($sformatf("no result header %0d", index));
        return;
      end
    end
  endtask

  function automatic string direction(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  // one APB access with its checks
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input logic [31:0] mask, input int flags,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    logic aborted;
    logic timed_out;
    apb.access(write, address, data, read_data, error, cycles, aborted, timed_out);
    if (timed_out) fail($sformatf("APB access to %h did not end", address));
    else if (aborted) fail($sformatf("APB access to %h abandoned", address));
    else begin
      if (!flags[1] && error !== flags[0])
        fail($sformatf("APB %s %h: apb_pslverr %b, expected %b", direction(write), address, error, flags[0]));
      if (!write && (!error || flags[0]) && ((read_data ^ expected) & mask) != 0)
        fail($sformatf("APB read %h: got %h, expected %h mask %h", address, read_data, expected, mask));
    end
  endtask

  // core reset: requests and results in flight are lost
  task automatic core_reset(input logic both, input int next_request, input int next_request_beat,
                            input int next_result, input int next_result_beat);
    realtime start;
    @(negedge pclk);
    start = $realtime;
    rst_n = 1'b0;
    if (both) presetn = 1'b0;
    core_in_reset = 1'b1;

    // change test_mode only while both resets are low, since it is static
    if (both && test_mode != test_mode_next) begin
      test_mode = test_mode_next;
      $display("[%0t] cycle %0d: test_mode %b", $realtime, cycle, test_mode);
    end

    flush_request = next_request;
    flush_request_beat = next_request_beat;
    flush_result = next_result;
    flush_result_beat = next_result_beat;
    @(posedge clk);
    flush <= 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    frames_seen = 0;
    #(RESET_NS - ($realtime - start));
    rst_n = 1'b1;
    if (both) presetn = 1'b1;
    core_in_reset = 1'b0;
    if (both) $display("[%0t] cycle %0d: core and APB resets released", $realtime, cycle);
    else $display("[%0t] cycle %0d: core reset released", $realtime, cycle);
  endtask

  task automatic apb_reset(input logic irq_expected);
    @(negedge pclk);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    $display("[%0t] cycle %0d: APB reset released", $realtime, cycle);
    if (irq_expected) irq_after_apb_reset();
  endtask

  // irq after an APB reset with an enabled status bit set
  // presetn rises on a falling pclk edge, passes the two-stage reset
  // synchronizer, and irq then its own two stages, so irq returns on the
  // fourth rising pclk edge after the release.
  task automatic irq_after_apb_reset();
    int edges;
    edges = 0;
    while (edges < 2 * SYNC_STAGES + 2) begin
      @(posedge pclk);
      edges++;
      #(1.0);
      if (irq === 1'b1) break;
    end
    $display("[%0t] irq back %0d pclk edges after presetn", $realtime, edges);
    if (irq !== 1'b1) fail("irq did not return after the APB reset");
    else if (edges != 2 * SYNC_STAGES)
      fail($sformatf("irq back %0d pclk edges after presetn, expected %0d", edges, 2 * SYNC_STAGES));
  endtask

  // APB reset in one cycle of a debug read that waits on the engine
  int debug_read_idle_cycles = 0;
  int debug_read_busy_cycles = 0;
  logic [255:0] preset_landed = '0;
  int apb_write_cycles = 0;

  task automatic preset_in_debug_read(input int offset, input logic [31:0] pattern, input logic [31:0] marker);
    logic [31:0] read_data;
    logic error;
    int cycles;
    logic aborted;
    logic timed_out;
    logic landed;
    string outcome;
    landed = 1'b0;
    fork
      apb.access(1'b1, REG_DEBUG_COMMAND, 32'h1, read_data, error, cycles, aborted, timed_out);
      begin
        @(apb.setup_edge);
        repeat (offset) @(posedge pclk);
        #(2.0);
        landed = apb.busy;
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join
    if (timed_out) fail("debug read did not end");
    if (!aborted && error) fail("debug read ended with apb_pslverr");
    if (landed && offset < 256) preset_landed[offset] = 1'b1;

    // write and read back at once
    apb_access(1'b1, REG_DEBUG_DATA_LOW, pattern, 0, 0, 0, read_data, error);
    apb_access(1'b0, REG_DEBUG_DATA_LOW, 0, pattern, 32'hFFFFFFFF, 0, read_data, error);

    // a read the core dropped loads nothing, one it did loads the word's zero upper half
    apb_access(1'b0, REG_DEBUG_DATA_HIGH, 0, 0, 0, 0, read_data, error);
    if (read_data !== 32'h0 && !(aborted && read_data === marker))
      fail($sformatf("debug data %h after the APB reset, expected %h or zero", read_data, marker));
    if (!landed) outcome = "after the read";
    else if (aborted) outcome = "abandoned";
    else outcome = "completed";
    $display("[%0t] APB reset %0d cycles into a debug read: %s", $realtime, offset, outcome);
  endtask

  // debug read of the availability against an add start
  // The setup edge is taken at one pclk phase against clk, so the read
  // reaches its bank the same number of cycles after it in every call, and
  // each offset moves the add start by exactly one cycle. A read that
  // reaches its bank in or after the start waits for the add's first pass.
  realtime clk_edge_time = 0;
  int start_sweep_reads = 0;
  int start_sweep_waits = 0;
  int start_sweep_changes = 0;
  int start_sweep_free_cycles = 0;
  logic start_sweep_waited = 1'b0;
  string start_sweep_pattern = "";

  always @(posedge clk) clk_edge_time = $realtime;

  task automatic debug_read_at_start(input int offset, input int release_to);
    logic [31:0] read_data;
    logic error;
    int cycles;
    logic aborted;
    logic timed_out;
    logic waited;
    realtime phase;

    // find a pclk edge at the fixed phase
    do begin
      @(posedge pclk);
      phase = $realtime - clk_edge_time;
    end while (phase < SETUP_PHASE_NS || phase >= SETUP_PHASE_NS + SETUP_PHASE_WIDTH_NS);

    // release the add offset cycles after the read's setup edge
    fork
      apb.access(1'b1, REG_DEBUG_COMMAND, 32'h1, read_data, error, cycles, aborted, timed_out);
      begin
        @(apb.setup_edge);
        repeat (offset) @(posedge clk);
        release_count = release_to;
      end
    join
    if (timed_out || aborted || error) fail($sformatf("debug read at add start offset %0d failed", offset));

    // note whether the read waited on the add
    // Reads that didn't wait must all take one time, else the phase slipped.
    waited = cycles > debug_read_idle_cycles + 2;
    if (!waited && start_sweep_free_cycles == 0) start_sweep_free_cycles = cycles;
    else if (!waited && cycles != start_sweep_free_cycles)
      fail($sformatf("debug read took %0d pclk cycles, earlier ones %0d", cycles, start_sweep_free_cycles));
    if (start_sweep_reads > 0 && waited != start_sweep_waited) start_sweep_changes++;
    start_sweep_reads++;
    if (waited) start_sweep_waits++;
    start_sweep_waited = waited;
    start_sweep_pattern = {start_sweep_pattern, waited ? "W" : "-"};
    $display("[%0t] debug read with the add released %0d cycles after its setup: %0d pclk cycles", $realtime,
             offset, cycles);
  endtask

  // the sweep must pass from reads that wait to reads that don't, once
  task automatic check_start_sweep();
    $display("[%0t] debug reads against an add start: %s (W waited on the add)", $realtime, start_sweep_pattern);
    if (debug_read_idle_cycles == 0) fail("no idle debug read to compare with");
    else if (start_sweep_changes != 1 || start_sweep_waits == 0 || start_sweep_waited)
      fail("the debug reads did not cross the add start exactly once");
  endtask

  // debug read of the ingress map against an add's decision
  // The add is released delay clk cycles after a pclk edge at the fixed
  // phase, and the read starts lead pclk cycles after that edge. Each read is
  // logged by the clk cycles from the pclk edge that samples its setup phase
  // to the add's result header. The bridge raises its request on that edge,
  // so the count fixes the cycle in which the read's data returns.
  logic [255:0] decision_sweep_seen = '0;

  task automatic debug_read_at_decision(input int lead, input int delay, input int release_to);
    logic [31:0] read_data;
    logic error;
    int cycles;
    logic aborted;
    logic timed_out;
    longint sample_cycle;
    int distance;
    realtime phase;

    // find a pclk edge at the fixed phase
    do begin
      @(posedge pclk);
      phase = $realtime - clk_edge_time;
    end while (phase < SETUP_PHASE_NS || phase >= SETUP_PHASE_NS + SETUP_PHASE_WIDTH_NS);

    // release the add clear of a clk edge, then start the read
    sample_cycle = 0;
    fork
      begin
        repeat (delay) @(posedge clk);
        #(1.0);
        release_count = release_to;
      end
      begin
        repeat (lead) @(posedge pclk);
        apb.access(1'b1, REG_DEBUG_COMMAND, 32'h1, read_data, error, cycles, aborted, timed_out);
      end
      begin
        @(apb.setup_edge);
        @(posedge pclk);
        sample_cycle = cycle;
      end
    join
    if (timed_out || aborted || error) fail($sformatf("debug read at add decision, lead %0d, failed", lead));

    // log where the read fell against the add
    wait_header(release_to - 1);
    distance = int'(results.header_cycle[release_to - 1] - sample_cycle);
    if (distance >= 0 && distance < 256) decision_sweep_seen[distance] = 1'b1;
    $display("[%0t] debug read sampled %0d cycles before the add's result header (lead %0d, delay %0d)",
             $realtime, distance, lead, delay);
  endtask

  // every distance in the range must have been swept
  task automatic check_decision_sweep(input int first, input int last);
    int missing;
    missing = 0;
    for (int distance = first; distance <= last; distance++) begin
      if (!decision_sweep_seen[distance]) begin
        fail($sformatf("no debug read sampled %0d cycles before an add's result header", distance));
        missing++;
      end
    end
    $display("[%0t] debug reads against an add decision: %0d of %0d distances from %0d to %0d", $realtime,
             last - first + 1 - missing, last - first + 1, first, last);
  endtask

  // core reset in one cycle of an APB transfer to the core
  task automatic reset_in_transfer(input int offset, input logic [11:0] address, input logic [31:0] data,
                                   input logic write);
    logic [31:0] read_data;
    logic error;
    int cycles;
    logic aborted;
    logic timed_out;
    logic landed;
    string outcome;
    landed = 1'b0;
    fork
      apb.access(write, address, data, read_data, error, cycles, aborted, timed_out);
      begin
        @(apb.setup_edge);
        repeat (offset) @(posedge pclk);
        #(2.0);
        landed = apb.busy;
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        frames_seen = 0;
        #(RESET_NS);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
      end
    join
    if (timed_out) fail("APB transfer did not end after a core reset");
    if (aborted) fail("APB transfer abandoned");
    if (offset == 0 && !error) fail("APB transfer hit by a core reset in its first cycle ended without apb_pslverr");

    // a read that completes returns the register, never a partial value
    if (!write && !error && read_data !== data)
      fail($sformatf("APB read hit by a core reset returned %h, expected %h", read_data, data));
    if (!landed) outcome = "after the transfer";
    else if (error) outcome = "apb_pslverr";
    else outcome = "completed";
    $display("[%0t] core reset %0d cycles into an APB %s: %s", $realtime, offset, direction(write), outcome);
  endtask

  // checks that need the whole run
  task automatic end_checks();
    int covered;
    if (delivered_count < release_count)
      fail($sformatf("%0d requests released, %0d results out", release_count, delivered_count));
    if (copy_latency_minimum < (1 << 30) && skip_latency_maximum >= 0) begin
      $display("[%0t] frame_ack latency: at least %0d cycles with a copy, at most %0d without", $realtime,
               copy_latency_minimum, skip_latency_maximum);
      if (copy_latency_minimum < skip_latency_maximum + 64) fail("a skipped copy took as long as a copy");
    end
    if (debug_read_busy_cycles > 0 && preset_landed != '0) begin
      covered = 0;
      for (int offset = 0; offset < debug_read_busy_cycles - 2 && offset < 256; offset++) begin
        if (preset_landed[offset]) covered++;
        else fail($sformatf("no APB reset landed %0d cycles into a waiting debug read", offset));
      end
      $display("[%0t] APB resets landed in %0d cycles of a %0d-cycle debug read", $realtime, covered,
               debug_read_busy_cycles);
    end
  endtask

  // debug read of the availability while a frame copy runs
  // The read is issued within 17 clk cycles, and the bridge adds up to one
  // more pclk cycle of sampling to an idle read.
  task automatic check_copy_read(input int cycles);
    int limit;
    limit = debug_read_idle_cycles + int'($ceil(AVAILABILITY_ISSUE_CYCLES * period_ns / (2.0 * PCLK_HALF_NS))) + 1;
    $display("[%0t] debug read took %0d pclk cycles during a frame copy, limit %0d", $realtime, cycles, limit);
    if (frame_state == FRAME_IDLE) fail("the frame handshake ended before the debug read");
    if (debug_read_idle_cycles == 0) fail("no idle debug read to compare with");
    else if (cycles > limit) fail("the debug read waited for the frame copy");
  endtask

  // figures of the sustained run
  task automatic workload_figures();
    int offset;
    int adds_in_frame;
    int interval_maximum;
    int interval_minimum;
    int intervals;
    longint start_first;
    longint start_second;
    longint window_start;
    longint window_end;
    logic crosses;
    if (periodic_rises < 2) begin
      fail("fewer than two frame boundaries in the sustained run");
      return;
    end
    offset = result_offset;
    window_start = periodic_rise_cycle[0];
    window_end = periodic_rise_cycle[1];
    adds_in_frame = 0;
    interval_maximum = 0;
    interval_minimum = 1 << 30;
    intervals = 0;
    for (int index = 0; index < accepted_count; index++) begin
      start_first = results.header_cycle[index] - offset;
      if (results.header_status[index] == 4'd0 && start_first >= window_start && start_first < window_end)
        adds_in_frame++;
      if (index + 1 < accepted_count && results.header_status[index] == 4'd0
          && results.header_status[index + 1] == 4'd0) begin
        start_second = results.header_cycle[index + 1] - offset;
        crosses = 1'b0;
        for (int rise = 0; rise < periodic_rises && rise < MAX_FRAMES; rise++) begin
          if (periodic_rise_cycle[rise] <= start_second + 1 && periodic_rise_cycle[rise] > start_first - 2)
            crosses = 1'b1;
        end
        if (!crosses) begin
          intervals++;
          if (start_second - start_first > interval_maximum) interval_maximum = int'(start_second - start_first);
          if (start_second - start_first < interval_minimum) interval_minimum = int'(start_second - start_first);
        end
      end
    end
    if (results.header_cycle[accepted_count - 1] - offset < window_end)
      fail("requests ran out before the second frame boundary");
    $display("[%0t] %0d back-to-back intervals between %0d and %0d cycles", $realtime, intervals,
             interval_minimum, interval_maximum);
    $display("FIGURE add_interval_cycles %0d", interval_maximum);
    $display("FIGURE adds_per_frame %0d", adds_in_frame);
    $display("FIGURE busy_start_ns %0.3f", periodic_rise_time[0]);
    $display("FIGURE busy_end_ns %0.3f", periodic_rise_time[1]);
    $display("FIGURE idle_start_ns %0.3f", idle_start_time);
    $display("FIGURE idle_end_ns %0.3f", idle_end_time);
    if (interval_maximum > ADD_INTERVAL_LIMIT) fail("add interval above the specification's 66 cycles");
    if (interval_minimum != ADD_INTERVAL_LIMIT) fail("back-to-back adds not 66 cycles apart");
    if (adds_in_frame < ADDS_PER_FRAME_MINIMUM) fail("fewer than 256 adds in a frame");
  endtask

  // idle window: no requests, no APB, frames still arriving
  realtime idle_start_time = 0;
  realtime idle_end_time = 0;

  task automatic idle_window(input int length);
    wait_cycles(100);
    idle_start_time = $realtime;
    for (int count = 0; count < length; count++) begin
      @(posedge clk);
      if (req_valid || res_valid) fail("traffic in the idle window");
    end
    idle_end_time = $realtime;
    $display("[%0t] idle window of %0d cycles ends", $realtime, length);
  endtask

  // command interpreter
  int result_offset = -1;

  initial begin
    logic [127:0] word;
    logic [7:0] opcode;
    int a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] read_data;
    logic error;
    int waited;
    int cycles;
    logic aborted;
    logic timed_out;
    string text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int index = 0; index < MAX_COMMANDS; index++) commands[index] = '0;
    $readmemh({"tests/cases/", test_name, "_commands.hex"}, commands);
    if (commands[0] == '0) begin
      fail({"no commands for test ", test_name});
      finish_run();
    end
    $display("[%0t] test %s, clk period %0.3f ns", $realtime, test_name, period_ns);

    // both resets at the specification's minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_in_reset = 1'b0;

    for (int pointer = 0; pointer < MAX_COMMANDS && !finished; pointer++) begin
      word = commands[pointer];
      opcode = word[127:120];
      a = int'(word[119:96]);
      b = word[95:64];
      c = word[63:32];
      d = word[31:0];
      case (opcode)
        OP_END: begin
          end_checks();
          finish_run();
        end

        OP_PRINT: begin
          text = "";
          for (int position = 14; position >= 0; position--) begin
            if (word[position * 8 +: 8] != 8'h20 && word[position * 8 +: 8] != 8'h00)
              text = {text, string'(word[position * 8 +: 8])};
            else if (word[position * 8 +: 8] == 8'h20)
              text = {text, " "};
          end
          $display("[%0t] cycle %0d: %s", $realtime, cycle, text);
        end

        OP_SEND: release_count = a;

        OP_WAIT_RESULTS: begin
          waited = 0;
          while (delivered_count < a && waited < WAIT_LIMIT_CYCLES) begin
            @(posedge clk);
            waited++;
          end
          if (delivered_count < a) fail($sformatf("waited for result %0d, have %0d", a, delivered_count));
        end

        OP_WAIT_ACCEPTED: begin
          waited = 0;
          while (accepted_count < a && waited < WAIT_LIMIT_CYCLES) begin
            @(posedge clk);
            waited++;
          end
          if (accepted_count < a) fail($sformatf("waited for request %0d to be taken", a));
        end

        OP_WAIT_CYCLES: wait_cycles(a);

        OP_APB_WRITE: apb_access(1'b1, a[11:0], b, 0, 0, int'(c), read_data, error);

        OP_APB_READ: apb_access(1'b0, a[11:0], 0, b, c, int'(d), read_data, error);

        OP_POLL: begin
          waited = 0;
          forever begin
            apb.access(1'b0, a[11:0], 0, read_data, error, cycles, aborted, timed_out);
            if (timed_out || aborted) begin
              fail($sformatf("poll of %h did not end", a));
              break;
            end
            if (!error && (read_data & c) == (b & c)) break;
            waited++;
            if (waited > 5000) begin
              fail($sformatf("poll of %h: last %h, expected %h mask %h", a, read_data, b, c));
              break;
            end
          end
        end

        OP_READY_MODE: begin
          ready_mode = a;
          stall_percent = int'(b);
        end

        OP_VALID_MODE: begin
          valid_mode = a;
          gap_percent = int'(b);
        end

        OP_FRAME: begin
          if (b[0]) ready_mode = 0;
          frame_start <= 1'b1;
          @(posedge clk);
          while (frame_state == FRAME_IDLE && frame_start) @(posedge clk);
        end

        OP_FRAME_WAIT: begin
          waited = 0;
          while ((frame_state != FRAME_IDLE || frame_start) && waited < WAIT_LIMIT_CYCLES) begin
            @(posedge clk);
            waited++;
          end
          if (frame_state != FRAME_IDLE) fail("frame handshake did not end");
        end

        OP_FRAME_PERIODIC: begin
          frame_periodic = a != 0;
          frame_next_cycle = cycle + longint'(b);
        end

        // a: results out at frame_ack, c: the most when two outcomes are legal,
        // b: 1 copy, 0 skip, 2 either, d: the next result must start after frame_ack
        OP_CHECK_FRAME: begin
          $display("[%0t] cycle %0d: frame_ack %0d cycles after frame_req, %0d results out", $realtime, cycle,
                   frame_latency, frame_results_at_ack);
          if (frame_results_at_ack < a || frame_results_at_ack > (c == 0 ? a : int'(c)))
            fail($sformatf("frame_ack rose after %0d results, expected %0d to %0d", frame_results_at_ack, a,
                           c == 0 ? a : int'(c)));
          if (b == 1 && frame_latency < copy_latency_minimum) copy_latency_minimum = frame_latency;
          if (b == 0 && frame_latency > skip_latency_maximum) skip_latency_maximum = frame_latency;

          // from an idle engine the latency is fixed; the block first sees frame_req a cycle after it rises
          if (d[1] && b == 1 && frame_latency - 1 != COPY_LATENCY)
            fail($sformatf("frame_ack %0d cycles after frame_req with a copy, expected %0d", frame_latency - 1, COPY_LATENCY));
          if (d[1] && b == 0 && frame_latency - 1 != SKIP_LATENCY)
            fail($sformatf("frame_ack %0d cycles after frame_req with no copy, expected %0d", frame_latency - 1, SKIP_LATENCY));
          if (d[0] && frame_results_at_ack < release_count) begin
            wait_header(frame_results_at_ack);
            cycles = int'(results.header_cycle[frame_results_at_ack] - frame_ack_cycle);
            if (cycles < result_offset)
              fail($sformatf("result %0d header %0d cycles after frame_ack, so it started before the boundary ended",
                             frame_results_at_ack, cycles));
          end
        end

        OP_CORE_RESET: core_reset(1'b0, a, int'(b), int'(c), int'(d));

        OP_BOTH_RESET: core_reset(1'b1, a, int'(b), int'(c), int'(d));

        OP_APB_RESET: apb_reset(a[0]);

        OP_MEASURE_OFFSET: begin
          wait_header(a);
          result_offset = int'(results.header_cycle[a] - requests.accepted_cycle[a]);
          $display("[%0t] result header %0d cycles after the last request beat", $realtime, result_offset);
          if (result_offset != RESULT_OFFSET) fail($sformatf("add result header in cycle %0d, expected %0d",
                                                             result_offset, RESULT_OFFSET));
        end

        OP_CHECK_OFFSET: begin
          wait_header(a);
          cycles = int'(results.header_cycle[a] - requests.accepted_cycle[a]);
          if (cycles != result_offset)
            fail($sformatf("result %0d header %0d cycles after its last beat, expected %0d", a, cycles, result_offset));
        end

        OP_CHECK_INTERVAL: begin
          wait_header(int'(b));
          cycles = int'(results.header_cycle[b] - results.header_cycle[a]);
          $display("[%0t] results %0d and %0d: headers %0d cycles apart", $realtime, a, b, cycles);
          if (cycles != int'(c)) fail($sformatf("headers %0d cycles apart, expected %0d", cycles, c));
        end

        OP_CHECK_IRQ: begin
          repeat (4) @(posedge pclk);
          if (irq !== a[0]) fail($sformatf("irq %b, expected %b", irq, a[0]));
        end

        OP_BOUND_START: begin
          bound_active = 1'b1;
          bound_maximum = 0;
          bound_last_growth = cycle;
        end

        // the block must stop taking requests while results wait
        OP_BOUND_CHECK: begin
          $display("[%0t] at most %0d requests taken ahead of their results, the last %0d cycles ago", $realtime,
                   bound_maximum, cycle - bound_last_growth);
          if (bound_maximum > a) fail($sformatf("%0d requests taken ahead of their results, limit %0d", bound_maximum, a));
          if (ready_mode == 3 && cycle - bound_last_growth < 300) fail("requests still taken while results wait");
          bound_active = 1'b0;
        end

        OP_CHECK_DELIVERED: begin
          if (delivered_count != a) fail($sformatf("%0d results out, expected %0d", delivered_count, a));
        end

        OP_CHECK_RESTART: begin
          wait_header(a);
          cycles = int'(results.header_cycle[a] - frame_ack_cycle);
          $display("[%0t] waiting add started %0d cycles after frame_ack was seen", $realtime, cycles - result_offset);
          if (cycles != result_offset)
            fail($sformatf("waiting add's header %0d cycles after frame_ack, expected %0d", cycles, result_offset));
        end

        // header of result a, counted from the last beat of request b
        OP_CHECK_LATENCY: begin
          wait_header(a);
          cycles = int'(results.header_cycle[a] - requests.accepted_cycle[b]);
          if (cycles != int'(c))
            fail($sformatf("result %0d header in cycle %0d of request %0d, expected %0d", a, cycles, b, c));
        end

        OP_READ_FRAMES: begin
          $display("[%0t] cycle %0d: %0d frame handshakes since the core reset", $realtime, cycle, frames_seen);
          apb_access(1'b0, REG_FRAMES, 0, frames_seen, 32'hFFFFFFFF, 0, read_data, error);
        end

        OP_WORKLOAD_FIGURES: workload_figures();

        OP_IDLE_WINDOW: idle_window(a);

        // a: 0 engine idle, 1 engine busy, 2 during a frame copy
        OP_MEASURE_DEBUG_READ: begin
          apb.access(1'b1, REG_DEBUG_COMMAND, 32'h1, read_data, error, cycles, aborted, timed_out);
          if (timed_out || aborted || error) fail("debug read failed");
          if (a == 0) begin
            debug_read_idle_cycles = cycles;
            $display("[%0t] debug read took %0d pclk cycles with the engine idle", $realtime, cycles);
          end else if (a == 1) begin
            debug_read_busy_cycles = cycles;
            $display("[%0t] debug read took %0d pclk cycles with the engine busy", $realtime, cycles);
            if (debug_read_busy_cycles <= debug_read_idle_cycles + 2) fail("the debug read did not wait on the engine");
          end else begin
            check_copy_read(cycles);
          end
        end

        OP_PRESET_IN_DEBUG_READ: preset_in_debug_read(a, b, c);

        OP_MEASURE_APB_WRITE: begin
          apb.access(1'b1, a[11:0], b, read_data, error, cycles, aborted, timed_out);
          if (timed_out || aborted || error) fail("APB write failed");
          apb_write_cycles = cycles;
          $display("[%0t] APB write to the core took %0d pclk cycles", $realtime, cycles);
        end

        OP_RESET_IN_TRANSFER: reset_in_transfer(a, b[11:0], c, !d[0]);

        // test_mode bypasses the reset synchronizer, so its two stages drop out
        OP_CHECK_INIT: begin
          waited = 0;
          while ((core_reset_age != 2'd0 || waiting_init) && waited < WAIT_LIMIT_CYCLES) begin
            @(posedge clk);
            waited++;
          end
          cycles = test_mode ? INIT_CYCLES - SYNC_STAGES : INIT_CYCLES;
          $display("[%0t] req_ready rose %0d cycles after rst_n", $realtime, init_cycles);
          if (init_cycles != cycles) fail($sformatf("req_ready rose %0d cycles after rst_n, expected %0d",
                                                    init_cycles, cycles));
        end

        OP_TEST_MODE: test_mode_next = a[0];

        // a: clk cycles from the read's setup edge to the add's release, b: requests released
        OP_DEBUG_READ_AT_START: debug_read_at_start(a, int'(b));

        OP_CHECK_START_SWEEP: check_start_sweep();

        // a: pclk cycles from the fixed-phase edge to the read, b: clk cycles to the add's release,
        // c: requests released
        OP_DEBUG_READ_AT_DECISION: debug_read_at_decision(a, int'(b), int'(c));

        OP_CHECK_DECISION_SWEEP: check_decision_sweep(a, int'(b));

        default: fail($sformatf("unknown command %h", opcode));
      endcase
    end
    if (!finished) begin
      fail("command list ran out");
      finish_run();
    end
  end

endmodule
