// Add and drop sequencer

module rc_engine
  import rc_pkg::*;
#(
    parameter int LANES = 8
) (
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  init_done,
    input  logic                                  halt_request,
    input  logic                                  frame_pending,
    input  logic                                  result_room,

    // Request slots
    input  logic                                  arriving,
    input  logic                                  fill_slot,
    input  logic [1:0]                            slot_allocate,
    input  logic [1:0]                            slot_allocated,
    input  logic [1:0]                            slot_finished,
    input  logic [1:0]                            slot_received,
    input  logic [1:0][1:0]                       slot_kind,
    input  logic [1:0]                            slot_drop_opcode,
    input  logic [1:0]                            slot_format_error,
    input  logic [1:0][9:0]                       slot_source,
    input  logic [1:0][15:0]                      slot_tag,
    input  logic [1:0][4:0]                       slot_flags,
    output logic                                  run_slot,
    output logic                                  started_slot,
    output logic [1:0]                            slot_started,
    output logic [1:0]                            engine_finish,

    // Map manager
    input  logic                                  add_start_ok,
    input  logic                                  check_source_busy,
    input  logic                                  check_entry_conflict,
    input  logic                                  check_parity_error,
    input  logic                                  run_reads_checked,
    input  logic                                  drop_ready,
    input  logic                                  drop_connected,
    input  logic                                  drop_count_differs,
    input  logic [1:0]                            drop_k,
    input  logic [2:0][6:0]                       drop_middle,
    input  logic                                  map_idle,
    input  logic                                  realign_active,
    input  logic                                  array_command_valid,
    input  logic                                  array_command_next,
    input  logic                                  array_command_write,
    input  logic [5:0]                            array_command_address,
    input  logic [1:0]                            array_command_data_select,
    output logic                                  engine_free,
    output logic                                  decision,
    output logic                                  decision_write,
    output logic                                  decision_next,
    output logic                                  drop_go,
    output logic                                  context_load,
    output logic                                  context_load_next,
    output logic                                  availability_changed,

    // Selector
    input  logic                                  uncovered_left,
    input  logic [2:0]                            pass_valid,
    input  logic [2:0][6:0]                       pass_middle,
    input  logic [63:0]                           result_bitmap,
    output logic                                  group_load,
    output logic                                  group_load_next,
    output logic [1:0]                            group_pass,
    output logic [$clog2(128/LANES)-1:0]          group_slot,
    output logic                                  group_last,
    output logic                                  add_clear,
    output logic                                  uncovered_load,
    output logic                                  drop_clear,
    output logic                                  start_next,
    output logic [1:0]                            cover_select,
    output logic [1:0]                            bitmap_pick,

    // Availability banks
    output logic [7:0]                            bank_command_valid,
    output logic [7:0]                            bank_command_next,
    output logic [7:0]                            bank_write_next,
    output logic [7:0]                            bank_command_write,
    output logic [7:0][5:0]                       bank_command_address,
    output logic [7:0][1:0]                       bank_command_data_select,
    output logic [7:0][1:0]                       bank_command_mask_select,
    output logic                                  command_pass_read,
    output logic                                  command_pass_first,
    output logic                                  command_free_input,
    output logic [$clog2(128/LANES)-1:0]          command_slot,
    output logic [2:0]                            pick_valid,
    output logic [2:0][6:0]                       pick_middle,
    output logic [1:0]                            source_quarter,
    input  logic [63:0]                           lane_debug_data,

    // Result FIFO
    output logic                                  result_reserve,
    output logic                                  result_release,
    output logic                                  result_push,
    output logic                                  result_push_next,
    output logic [63:0]                           result_data,
    output logic                                  result_last,

    // Registers
    output logic                                  count_add_done,
    output logic                                  count_add_refused,
    output logic                                  count_add_rejected,
    output logic                                  count_drop_done,
    output logic                                  count_drop_rejected,
    output logic                                  count_parity_error,
    output logic                                  count_stall,
    output logic                                  engine_idle,
    output logic                                  engine_halted,

    // Debug window
    input  logic                                  debug_valid,
    input  logic                                  debug_write,
    input  logic [1:0]                            debug_memory,
    input  logic [2:0]                            debug_bank,
    input  logic [7:0]                            debug_address,
    output logic                                  debug_done,
    output logic                                  debug_error,
    output logic [63:0]                           debug_rdata,
    output logic                                  debug_availability_waiting,
    output logic                                  map_debug_request,
    output logic                                  map_debug_request_next,
    output logic                                  map_debug_write,
    output logic                                  map_debug_egress,
    output logic [1:0]                            map_debug_bank,
    output logic [7:0]                            map_debug_address,
    input  logic                                  map_debug_done,
    input  logic [31:0]                           map_debug_rdata
);

  localparam int MIDDLES_PER_LANE = 128 / LANES;
  localparam int BANKS_PER_LANE   = 8 / LANES;
  localparam int SLOT_BITS        = $clog2(MIDDLES_PER_LANE);
  localparam int PASS_SPACING     = MIDDLES_PER_LANE + 3;

  // Add schedule, in cycles after the start
  localparam int DECISION_CYCLE  = 3 * MIDDLES_PER_LANE + 12;
  localparam int LAST_WRITE      = DECISION_CYCLE + 5;

  // Engine states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ADD  = 2'd1;
  localparam logic [1:0] STATE_DROP = 2'd2;
  localparam logic [1:0] STATE_POST = 2'd3;

  // Debug states
  localparam logic [2:0] DEBUG_IDLE    = 3'd0;
  localparam logic [2:0] DEBUG_WAIT    = 3'd1;
  localparam logic [2:0] DEBUG_READ    = 3'd2;
  localparam logic [2:0] DEBUG_MAP     = 3'd3;
  localparam logic [2:0] DEBUG_RELEASE = 3'd4;

  logic [1:0]           state;
  logic [6:0]           timer;
  logic [2:0]           post_step;
  logic                 run_waiting;
  logic                 run_arriving;
  logic                 start_allowed;
  logic                 run_is_add;
  logic                 start;
  logic                 start_now;
  logic                 start_arrive;
  logic                 start_add;
  logic                 start_drop;
  logic                 start_short;
  logic                 add_decision;
  logic                 drop_decision;
  logic [3:0]           add_status;
  logic [3:0]           drop_status;
  logic [3:0]           decision_status;
  logic [3:0]           status;
  logic                 write_outcome;
  logic                 run_is_drop;
  logic [1:0]           result_k;
  logic [1:0]           decision_k;
  logic [9:0]           source;
  logic [9:0]           run_source;
  logic                 run_drop;
  logic                 run_format_error;
  logic [2:0][6:0]      header_middle;

  logic                 pass_read;
  logic [SLOT_BITS-1:0] pass_slot;
  logic [6:0]           timer_ahead;
  logic                 pass_read_next;
  logic [SLOT_BITS-1:0] pass_slot_next;
  logic [SLOT_BITS-1:0] group_slot_next;
  logic                 write_ahead;
  logic                 command_ahead;

  logic [7:0]           engine_command_valid;
  logic [7:0]           engine_command_write;
  logic [7:0][5:0]      engine_command_address;
  logic [1:0]           engine_data_select;
  logic [1:0]           engine_mask_select;
  logic [1:0]           write_pick;
  logic [6:0]           write_middle;
  logic [2:0][2:0]      pick_bank;
  logic                 egress_write;

  logic [2:0]           debug_state;
  logic [1:0]           debug_delay;
  logic                 debug_refused;
  logic                 debug_grant;
  logic [7:0]           debug_bank_grant;
  logic [7:0]           engine_bank_busy;
  logic                 debug_start_lost;
  logic                 debug_write_grant;

  assign source         = slot_source[run_slot];
  assign source_quarter = run_source[5:4];
  assign run_is_drop    = slot_kind[run_slot] == KIND_DROP;

  // Start the next request in order when its result has room
  // A request may start in the cycle its last beat arrives. The port's
  // handshake joins the start last, after every registered condition.
  assign start_allowed = (state == STATE_IDLE) & init_done & !halt_request & !frame_pending & result_room;
  assign run_is_add    = slot_kind[run_slot] == KIND_ADD;
  assign run_waiting   = start_allowed & slot_allocated[run_slot] & !slot_finished[run_slot]
                       & (!run_is_add | add_start_ok);
  assign run_arriving  = !slot_received[run_slot] & (fill_slot == run_slot);
  assign start_now     = run_waiting & slot_received[run_slot];
  assign start_arrive  = run_waiting & run_arriving;
  assign start         = start_now | (start_arrive & arriving);

  // Join the port's handshake at the last gate of each start
  assign start_add     = (start_now & run_is_add) | (start_arrive & run_is_add & arriving);
  assign start_drop    = (start_now & run_is_drop) | (start_arrive & run_is_drop & arriving);
  assign start_short   = start & (slot_kind[run_slot] == KIND_HEADER_ERROR);

  // Count cycles that a complete add waits on the egress-map bound
  assign count_stall = start_allowed & slot_allocated[run_slot] & !slot_finished[run_slot]
                     & slot_received[run_slot] & run_is_add & !add_start_ok;

  assign result_reserve = start;
  assign engine_free    = state == STATE_IDLE;

  // Clear the selector in the first cycle after the start
  // Its first group arrives five cycles later, so the clears are registered
  // from the start and keep the port handshake off 200 flop enables. The
  // selector's clock-gate forecast takes an idle engine with a request held
  // in place of the start, for the same reason.
  assign start_next = (state == STATE_IDLE) & (|slot_allocated);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_clear  <= 1'b0;
      drop_clear <= 1'b0;
    end else begin
      add_clear  <= start_add;
      drop_clear <= start_drop;
    end
  end

  // Decide an add after its final selection
  always_comb begin
    if (run_format_error) begin
      add_status = STATUS_FORMAT_ERROR;
    end else if (check_parity_error) begin
      add_status = STATUS_PARITY_ERROR;
    end else if (check_source_busy) begin
      add_status = STATUS_SOURCE_BUSY;
    end else if (check_entry_conflict) begin
      add_status = STATUS_DESTINATION_BUSY;
    end else if (uncovered_left) begin
      add_status = STATUS_ADD_REFUSED;
    end else begin
      add_status = STATUS_ADD_DONE;
    end
  end

  // Decide a drop once every map read is checked
  always_comb begin
    if (run_format_error) begin
      drop_status = STATUS_FORMAT_ERROR;
    end else if (check_parity_error) begin
      drop_status = STATUS_PARITY_ERROR;
    end else if (!drop_connected) begin
      drop_status = STATUS_NOT_CONNECTED;
    end else if (check_entry_conflict | drop_count_differs) begin
      drop_status = STATUS_DROP_MISMATCH;
    end else begin
      drop_status = STATUS_DROP_DONE;
    end
  end

  assign add_decision    = (state == STATE_ADD) & (timer == 7'(DECISION_CYCLE));
  assign drop_decision   = (state == STATE_DROP) & (timer >= 7'd5) & drop_ready;
  assign decision        = add_decision | drop_decision;
  assign decision_status = add_decision ? add_status : (drop_decision ? drop_status : STATUS_FORMAT_ERROR);
  assign decision_write  = (add_decision & (add_status == STATUS_ADD_DONE))
                         | (drop_decision & (drop_status == STATUS_DROP_DONE));
  assign drop_go         = (state == STATE_DROP) & (timer >= 7'd2);

  // Register the context load a cycle ahead for its clock gates
  // The selector registers the same forecast beside its own gate. Synthesis
  // keeps the two flops apart, so that each stays beside its gate.
  assign context_load_next = (state == STATE_ADD) & (timer == 7'(DECISION_CYCLE - 3));

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_load <= 1'b0;
    end else begin
      context_load <= context_load_next;
    end
  end

  // Present the picks of an add or of the connection a drop removes
  always_comb begin
    for (int pick = 0; pick < 3; pick++) begin
      if (run_drop) begin
        pick_valid[pick]  = 2'(pick) < drop_k;
        pick_middle[pick] = drop_middle[pick];
      end else begin
        pick_valid[pick]  = pass_valid[pick];
        pick_middle[pick] = pass_middle[pick];
      end
    end
  end

  always_comb begin
    if (decision_status == STATUS_ADD_DONE) begin
      decision_k = 2'(pass_valid[0]) + 2'(pass_valid[1]) + 2'(pass_valid[2]);
    end else if (decision_status == STATUS_DROP_DONE) begin
      decision_k = drop_k;
    end else begin
      decision_k = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      timer         <= 7'd0;
      post_step     <= 3'd0;
      run_slot      <= 1'b0;
      slot_started  <= 2'b00;
      status        <= STATUS_ADD_DONE;
      write_outcome <= 1'b0;
      result_k      <= 2'd0;
    end else begin
      if (timer != 7'd127) begin
        timer <= timer + 7'd1;
      end
      case (state)
        STATE_IDLE: begin
          timer <= 7'd1;
          if (start) begin
            slot_started[run_slot] <= 1'b1;
          end

          // Preset the short outcome while idle
          // An add or a drop loads its own outcome at its decision, so these
          // flops load without the start and the port handshake.
          post_step     <= 3'd1;
          status        <= STATUS_FORMAT_ERROR;
          write_outcome <= 1'b0;
          result_k      <= 2'd0;
          if (start_add) begin
            state <= STATE_ADD;
          end else if (start_drop) begin
            state <= STATE_DROP;
          end else if (start_short) begin
            state <= STATE_POST;
          end
        end
        STATE_ADD, STATE_DROP: begin
          if (decision) begin
            state         <= STATE_POST;
            post_step     <= 3'd1;
            status        <= decision_status;
            write_outcome <= decision_write;
            result_k      <= decision_k;
          end
        end
        default: begin
          post_step <= post_step + 3'd1;
          if (post_step == 3'd5) begin
            state                  <= STATE_IDLE;
            slot_started[run_slot] <= 1'b0;
            run_slot               <= !run_slot;
          end
        end
      endcase
    end
  end

  // Hold the started request's slot for its late loads
  // It equals run_slot from the start to the end of the request and
  // spares run_slot the uncovered-set and result-header selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_slot <= 1'b0;
    end else if (start) begin
      started_slot <= run_slot;
    end
  end

  // Hold the started request's source and kind
  // The run_slot selects stay only on the start itself, so the writes,
  // the picks and the result header load from these copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_source <= 10'd0;
      run_drop   <= 1'b0;
    end else if (start) begin
      run_source <= source;
      run_drop   <= run_is_drop;
    end
  end

  // Follow the running slot's format error a cycle late
  // A request decides five or more cycles after its start, so the copy
  // has caught up with the last beat's check by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_format_error <= 1'b0;
    end else begin
      run_format_error <= slot_format_error[run_slot];
    end
  end

  // Finish the request after its last result beat
  assign result_release = (state == STATE_POST) & (post_step == 3'd5);

  always_comb begin
    engine_finish           = 2'b00;
    engine_finish[run_slot] = result_release;
  end

  // Issue one slot of reads a cycle in each pass
  // Reads of a pass whose uncovered set turns out empty are issued only
  // until the set is known, which is three slots into the pass. The read
  // and group strobes are registered from the next cycle's timer and
  // uncovered flag, so that clock gates can take them from flops.
  always_comb begin
    pass_slot   = '0;
    group_pass   = 2'd0;
    group_slot  = '0;
    group_last  = 1'b0;
    for (int pass = 0; pass < 3; pass++) begin
      if ((timer >= 7'(1 + pass * PASS_SPACING)) & (timer < 7'(1 + pass * PASS_SPACING + MIDDLES_PER_LANE))) begin
        pass_slot   = SLOT_BITS'(timer - 7'(1 + pass * PASS_SPACING));
      end
      if ((timer >= 7'(5 + pass * PASS_SPACING)) & (timer < 7'(5 + pass * PASS_SPACING + MIDDLES_PER_LANE))) begin
        group_pass   = 2'(pass);
        group_slot   = SLOT_BITS'(timer - 7'(5 + pass * PASS_SPACING));
        group_last   = group_slot == SLOT_BITS'(MIDDLES_PER_LANE - 1);
      end
    end
  end

  always_comb begin
    timer_ahead     = timer + 7'd1;
    pass_read_next  = 1'b0;
    pass_slot_next  = '0;
    group_load_next = 1'b0;
    group_slot_next = '0;
    for (int pass = 0; pass < 3; pass++) begin
      if ((timer_ahead >= 7'(1 + pass * PASS_SPACING))
          & (timer_ahead < 7'(1 + pass * PASS_SPACING + MIDDLES_PER_LANE))) begin
        pass_slot_next = SLOT_BITS'(timer_ahead - 7'(1 + pass * PASS_SPACING));
        pass_read_next = (state == STATE_ADD)
                       & ((pass == 0) | (pass_slot_next < SLOT_BITS'(3)) | uncovered_left);
      end
      if ((timer_ahead >= 7'(5 + pass * PASS_SPACING))
          & (timer_ahead < 7'(5 + pass * PASS_SPACING + MIDDLES_PER_LANE))) begin
        group_slot_next = SLOT_BITS'(timer_ahead - 7'(5 + pass * PASS_SPACING));
        group_load_next = (state == STATE_ADD)
                        & ((pass == 0) | (group_slot_next < SLOT_BITS'(3)) | uncovered_left);
      end
    end

    // Read slot 0 in the cycle after the start
    if ((state == STATE_IDLE) & start_add) begin
      pass_read_next = 1'b1;
      pass_slot_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_read  <= 1'b0;
      group_load <= 1'b0;
    end else begin
      pass_read  <= pass_read_next;
      group_load <= group_load_next;
    end
  end

  assign command_pass_read  = pass_read;
  assign command_pass_first = pass_slot == '0;
  assign command_slot       = pass_slot;
  assign command_free_input = start_add;
  assign uncovered_load     = (state == STATE_ADD) & (timer == 7'd2);

  // Reserve or release the picked links after a done decision
  // The free-input words go first, one in every bank with a pick, then the
  // free-egress word of each pick in pass order.
  assign write_pick   = 2'(post_step - 3'd1);
  assign egress_write = (state == STATE_POST) & write_outcome & (post_step >= 3'd1) & (post_step <= 3'd3)
                      & pick_valid[write_pick];
  assign cover_select = write_pick;
  assign write_middle = pick_middle[write_pick];

  for (genvar pick = 0; pick < 3; pick++) begin : g_pick_bank
    assign pick_bank[pick] = pick_middle[pick][2:0];
  end

  always_comb begin
    engine_command_valid   = 8'd0;
    engine_command_write   = 8'd0;
    engine_command_address = '0;
    engine_data_select     = run_drop ? DATA_ONES : DATA_ZEROS;
    engine_mask_select     = MASK_FREE_INPUT;
    engine_bank_busy       = 8'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (state == STATE_IDLE) begin
        engine_command_valid[bank]   = start_add;
        engine_command_address[bank] = {2'b01, source[9:6]};
      end
      if (pass_read & (((BANKS_PER_LANE == 1) | (pass_slot[0] == 1'((bank / LANES) % 2))))) begin
        engine_bank_busy[bank]       = 1'b1;
        engine_command_valid[bank]   = 1'b1;
        engine_command_address[bank] = {2'b00, 4'(pass_slot >> (BANKS_PER_LANE - 1))};
      end
      for (int pick = 0; pick < 3; pick++) begin
        if (decision & pick_valid[pick] & (pick_bank[pick] == 3'(bank))) begin
          engine_bank_busy[bank] = 1'b1;
        end
      end
      if (decision_write) begin
        for (int pick = 0; pick < 3; pick++) begin
          if (pick_valid[pick] & (pick_bank[pick] == 3'(bank))) begin
            engine_command_valid[bank]   = 1'b1;
            engine_command_write[bank]   = 1'b1;
            engine_command_address[bank] = {2'b01, run_source[9:6]};
          end
        end
      end
      if (egress_write & (write_middle[2:0] == 3'(bank))) begin
        engine_bank_busy[bank]       = 1'b1;
        engine_command_valid[bank]   = 1'b1;
        engine_command_write[bank]   = 1'b1;
        engine_command_address[bank] = {2'b00, write_middle[6:3]};
      end
    end
    if (state == STATE_POST) begin
      engine_mask_select = MASK_COVER;
    end
  end

  // Forecast the bank commands of the next cycle
  // A few broad terms cover every command of the next cycle: a start while
  // the engine is idle with a request held, a decision and the writes
  // after it, the post phase, initialization and realignment, and any debug
  // access. Only the pass reads are forecast exactly, so the lanes' clocks
  // stay off in an empty pass.
  assign decision_next = ((state == STATE_ADD) & (timer >= 7'(DECISION_CYCLE - 1)))
                       | ((state == STATE_DROP) & (timer >= 7'd4));
  assign write_ahead   = decision_next | (state == STATE_POST) | array_command_next | (debug_valid & debug_write);
  assign command_ahead = write_ahead | debug_valid | start_next | ((state == STATE_IDLE) & (|slot_allocate));

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_command_next[bank] = command_ahead
                              | (pass_read_next
                                 & ((BANKS_PER_LANE == 1) | (pass_slot_next[0] == 1'((bank / LANES) % 2))));
      bank_write_next[bank]   = write_ahead;
    end
  end

  // Grant a waiting debug write in any cycle without realignment
  // A write is accepted only while the engine is halted, and the halt
  // can't be cleared while the access waits, so the engine issues no
  // command then. The grant therefore leaves out the engine's late start
  // and decision terms.
  assign debug_write_grant    = (debug_state == DEBUG_WAIT) & debug_write & !array_command_valid;
  assign availability_changed = decision_write | debug_write_grant;

  // Grant a debug read ahead of the engine's late terms
  // The grant leaves out the start, which depends on the request port, and
  // blocks a bank with a pick for the whole decision cycle. A read granted
  // in the cycle an add starts loses the bank and waits again.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      debug_bank_grant[bank] = (debug_state == DEBUG_WAIT) & (debug_bank == 3'(bank)) & !array_command_valid
                             & (debug_write | !engine_bank_busy[bank]);
    end
  end

  assign debug_grant      = |debug_bank_grant;
  assign debug_start_lost = (state == STATE_ADD) & (timer == 7'd1) & (debug_delay == 2'd0);

  // Merge initialization, realignment, engine and debug accesses
  // The engine never shares a cycle with initialization or realignment,
  // and debug accesses take only cycles left free.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_command_valid[bank]       = engine_command_valid[bank];
      bank_command_write[bank]       = engine_command_write[bank];
      bank_command_address[bank]     = engine_command_address[bank];
      bank_command_data_select[bank] = engine_data_select;
      bank_command_mask_select[bank] = engine_mask_select;
      if (array_command_valid) begin
        bank_command_valid[bank]       = 1'b1;
        bank_command_write[bank]       = array_command_write;
        bank_command_address[bank]     = array_command_address;
        bank_command_data_select[bank] = array_command_data_select;
        bank_command_mask_select[bank] = MASK_ALL;
      end else begin
        // Let an add's start take the bank at the last select
        // A granted bank is busy otherwise only when an add starts, as the
        // grant already leaves out every later engine command and a debug
        // write waits only while the engine is halted.
        if (debug_bank_grant[bank]) begin
          bank_command_valid[bank] = 1'b1;
        end
        if (debug_bank_grant[bank] & !start_add) begin
          bank_command_address[bank] = debug_address[5:0];
        end

        // Select the debug write's data without the engine's late terms
        // A debug read leaves the engine's selects in place, as a read
        // uses neither.
        if (debug_write_grant & (debug_bank == 3'(bank))) begin
          bank_command_write[bank]       = 1'b1;
          bank_command_data_select[bank] = DATA_DEBUG;
          bank_command_mask_select[bank] = MASK_ALL;
        end
      end
    end
  end

  // Register the push a cycle ahead for the result FIFO's clock gates
  assign result_push_next = decision | start_short
                          | ((state == STATE_POST) & (post_step >= 3'd1) & (post_step <= 3'd3)
                             & (2'(post_step - 3'd1) < result_k));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_push <= 1'b0;
    end else begin
      result_push <= result_push_next;
    end
  end

  // Push the header, then one bitmap for each middle
  always_comb begin
    for (int pick = 0; pick < 3; pick++) begin
      header_middle[pick] = (2'(pick) < result_k) ? pick_middle[pick] : 7'd0;
    end
    bitmap_pick = (post_step >= 3'd2) ? 2'(post_step - 3'd2) : 2'd0;
    result_data = result_bitmap;
    result_last = 1'b0;
    if (state == STATE_POST) begin
      if (post_step == 3'd1) begin
        result_last = result_k == 2'd0;
        result_data = {status, result_k, slot_flags[started_slot], 3'd0, run_source, 3'd0, header_middle[2],
                       header_middle[1], header_middle[0], slot_tag[started_slot]};
      end else if ((post_step >= 3'd2) & (post_step <= 3'd4)) begin
        result_last = 2'(post_step - 3'd1) == result_k;
      end
    end
  end

  // Count results as they are pushed
  always_comb begin
    count_add_done      = 1'b0;
    count_add_refused   = 1'b0;
    count_add_rejected  = 1'b0;
    count_drop_done     = 1'b0;
    count_drop_rejected = 1'b0;
    count_parity_error  = 1'b0;
    if ((state == STATE_POST) & (post_step == 3'd1)) begin
      count_add_done     = status == STATUS_ADD_DONE;
      count_add_refused  = status == STATUS_ADD_REFUSED;
      count_drop_done    = status == STATUS_DROP_DONE;
      count_parity_error = status == STATUS_PARITY_ERROR;
      if (slot_drop_opcode[started_slot]) begin
        count_drop_rejected = status != STATUS_DROP_DONE;
      end else begin
        count_add_rejected = (status != STATUS_ADD_DONE) & (status != STATUS_ADD_REFUSED);
      end
    end
  end

  // Report idle when no request, map write or realignment is under way
  assign engine_idle   = (state == STATE_IDLE) & map_idle & !realign_active;
  assign engine_halted = halt_request & engine_idle;

  // Refuse a write unless the engine is halted
  assign debug_refused = debug_write & !engine_halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_state <= DEBUG_IDLE;
      debug_delay <= 2'd0;
    end else begin
      case (debug_state)
        DEBUG_IDLE: begin
          if (debug_valid) begin
            if (debug_refused) begin
              debug_state <= DEBUG_RELEASE;
            end else if (debug_memory == MEMORY_AVAILABILITY) begin
              debug_state <= DEBUG_WAIT;
            end else begin
              debug_state <= DEBUG_MAP;
            end
          end
        end
        DEBUG_WAIT: begin
          if (debug_write_grant) begin
            debug_state <= DEBUG_RELEASE;
          end else if (debug_grant) begin
            debug_state <= DEBUG_READ;
            debug_delay <= 2'd0;
          end
        end
        DEBUG_READ: begin
          debug_delay <= debug_delay + 2'd1;
          if (debug_start_lost) begin
            debug_state <= DEBUG_WAIT;
          end else if (debug_delay == 2'd2) begin
            debug_state <= DEBUG_RELEASE;
          end
        end
        DEBUG_MAP: begin
          if (map_debug_done) begin
            debug_state <= DEBUG_RELEASE;
          end
        end
        default: begin
          if (!debug_valid) begin
            debug_state <= DEBUG_IDLE;
          end
        end
      endcase
    end
  end

  // Register the map request a cycle ahead for the map manager's gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_debug_request <= 1'b0;
    end else begin
      map_debug_request <= map_debug_request_next;
    end
  end

  // Answer when the access is done
  // A read's data sits in the bank's read register three cycles after the
  // grant and is passed on in that cycle. The lanes select the bank.
  always_comb begin
    debug_done  = 1'b0;
    debug_error = 1'b0;
    debug_rdata = lane_debug_data;
    case (debug_state)
      DEBUG_IDLE: begin
        debug_done  = debug_valid & debug_refused;
        debug_error = debug_valid & debug_refused;
      end
      DEBUG_WAIT: begin
        debug_done = debug_write_grant;
      end
      DEBUG_READ: begin
        debug_done = debug_delay == 2'd2;
      end
      DEBUG_MAP: begin
        debug_done  = map_debug_done;
        debug_rdata = {32'd0, map_debug_rdata};
      end
      default: begin
        debug_done = 1'b0;
      end
    endcase
  end

  assign debug_availability_waiting = debug_state == DEBUG_WAIT;
  assign map_debug_request_next     = ((debug_state == DEBUG_IDLE) & debug_valid & !debug_refused
                                       & (debug_memory != MEMORY_AVAILABILITY))
                                    | ((debug_state == DEBUG_MAP) & !map_debug_done);
  assign map_debug_write            = debug_write;
  assign map_debug_egress           = debug_memory == MEMORY_EGRESS;
  assign map_debug_bank             = debug_bank[1:0];
  assign map_debug_address          = debug_address;

  // Check that an add's last availability write lands by cycle 3M + 17
  // A command in cycle t reaches the macro at edge t + 2.
  add_write_bound : assert property (@(posedge clk)
      !(|(engine_command_valid & engine_command_write) & run_is_add) | (timer <= 7'(LAST_WRITE - 2)));

  // Check that an add's busy checks are all back by its decision
  add_reads_in_time : assert property (@(posedge clk) !add_decision | run_reads_checked);

  // Check that a debug write never waits beside an engine command
  debug_write_alone : assert property (@(posedge clk)
      !((debug_state == DEBUG_WAIT) & debug_write) | !(|engine_command_valid));

  // Check that a request starts only after the previous one's last write
  start_after_writes : assert property (@(posedge clk)
      !start | !(|(engine_command_valid & engine_command_write)));

endmodule
