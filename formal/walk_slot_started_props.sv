// Recheck and write decision lemma

module walk_slot_started_props (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  scan_en,

    // Intake
    input  logic                  arriving,
    input  logic                  fill_slot,
    input  logic [1:0]            slot_allocate,
    input  logic [1:0]            slot_allocated,
    input  logic [1:0]            slot_finished,
    input  logic [1:0]            slot_received,
    input  logic [1:0]            slot_stored,
    input  logic [1:0][1:0]       slot_kind,
    input  logic [1:0]            slot_drop_opcode,
    input  logic [1:0]            slot_format_error,
    input  logic [1:0][9:0]       slot_source,
    input  logic [1:0][6:0]       slot_count,
    input  logic [1:0][15:0]      slot_tag,
    input  logic [1:0][4:0]       slot_flags,
    input  logic [1:0][63:0][3:0] slot_bank_hits,
    input  logic [1:0][6:0]       slot_owed,
    input  logic [1:0][3:0][6:0]  slot_bank_total,
    input  logic [1:0][63:0][7:0] slot_addresses,

    // Selector, lanes and result buffer
    input  logic                  uncovered_left,
    input  logic [2:0]            pass_valid,
    input  logic [2:0][6:0]       pass_middle,
    input  logic [63:0]           result_bitmap,
    input  logic [3:0][1:0]       write_cover_hit,
    input  logic [63:0]           lane_debug_data,
    input  logic                  result_room,
    input  logic                  result_empty,
    input  logic                  frame_req,

    // APB bridge
    input  logic                  bridge_req_valid,
    input  logic                  bridge_write,
    input  logic [11:2]           bridge_address,
    input  logic [31:0]           bridge_wdata,

    // Map SRAM read words
    input  logic [3:0][15:0]      egress_macro_data,
    input  logic [3:0][31:0]      ingress_macro_data
);

  // Engine and register outputs
  logic                  core_ready;
  logic                  halt_request;
  logic                  run_slot;
  logic                  started_slot;
  logic [1:0]            slot_started;
  logic [1:0]            engine_finish;
  logic                  engine_free;
  logic                  decision;
  logic                  decision_write;
  logic                  decision_next;
  logic                  drop_go;
  logic                  context_load;
  logic                  availability_changed;
  logic                  engine_idle;
  logic                  engine_halted;
  logic                  debug_valid;
  logic                  debug_write;
  logic [1:0]            debug_memory;
  logic [2:0]            debug_bank;
  logic [7:0]            debug_address;
  logic [63:0]           debug_wdata;
  logic                  debug_done;
  logic                  debug_error;
  logic [63:0]           debug_rdata;
  logic                  debug_availability_waiting;
  logic                  map_debug_request;
  logic                  map_debug_request_next;
  logic                  map_debug_write;
  logic                  map_debug_egress;
  logic [1:0]            map_debug_bank;
  logic [7:0]            map_debug_address;
  logic                  count_add_done;
  logic                  count_add_refused;
  logic                  count_add_rejected;
  logic                  count_drop_done;
  logic                  count_drop_rejected;
  logic                  count_parity_error;
  logic                  count_stall;

  // Map manager outputs
  logic                  init_done;
  logic                  frame_ack;
  logic                  frame_pending;
  logic                  count_frame;
  logic                  array_command_valid;
  logic                  array_command_next;
  logic                  array_command_write;
  logic [5:0]            array_command_address;
  logic [1:0]            array_command_data_select;
  logic                  realign_active;
  logic [1:0]            maps_done;
  logic                  add_start_ok;
  logic                  check_source_busy;
  logic                  check_entry_conflict;
  logic                  check_parity_error;
  logic                  run_reads_checked;
  logic                  drop_ready;
  logic                  drop_connected;
  logic                  drop_count_differs;
  logic [1:0]            drop_k;
  logic [2:0][6:0]       drop_middle;
  logic                  map_idle;
  logic                  map_debug_done;
  logic [31:0]           map_debug_rdata;

  // Start from a reset
  // The core reset holds until the first clock edge, so every flop with a
  // reset starts at its reset value.
  logic reset_done = 1'b0;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign core_rst_n = rst_n & reset_done;

  rc_engine u_engine (
      .clk                       (clk),
      .rst_n                     (core_rst_n),
      .init_done                 (core_ready),
      .halt_request              (halt_request),
      .frame_pending             (frame_pending),
      .result_room               (result_room),
      .arriving                  (arriving),
      .fill_slot                 (fill_slot),
      .slot_allocate             (slot_allocate),
      .slot_allocated            (slot_allocated),
      .slot_finished             (slot_finished),
      .slot_received             (slot_received),
      .slot_kind                 (slot_kind),
      .slot_drop_opcode          (slot_drop_opcode),
      .slot_format_error         (slot_format_error),
      .slot_source               (slot_source),
      .slot_tag                  (slot_tag),
      .slot_flags                (slot_flags),
      .run_slot                  (run_slot),
      .started_slot              (started_slot),
      .slot_started              (slot_started),
      .engine_finish             (engine_finish),
      .add_start_ok              (add_start_ok),
      .check_source_busy         (check_source_busy),
      .check_entry_conflict      (check_entry_conflict),
      .check_parity_error        (check_parity_error),
      .run_reads_checked         (run_reads_checked),
      .drop_ready                (drop_ready),
      .drop_connected            (drop_connected),
      .drop_count_differs        (drop_count_differs),
      .drop_k                    (drop_k),
      .drop_middle               (drop_middle),
      .map_idle                  (map_idle),
      .realign_active            (realign_active),
      .array_command_valid       (array_command_valid),
      .array_command_next        (array_command_next),
      .array_command_write       (array_command_write),
      .array_command_address     (array_command_address),
      .array_command_data_select (array_command_data_select),
      .engine_free               (engine_free),
      .decision                  (decision),
      .decision_write            (decision_write),
      .decision_next             (decision_next),
      .drop_go                   (drop_go),
      .context_load              (context_load),
      .context_load_next         (),
      .availability_changed      (availability_changed),
      .uncovered_left            (uncovered_left),
      .pass_valid                (pass_valid),
      .pass_middle               (pass_middle),
      .result_bitmap             (result_bitmap),
      .group_load                (),
      .group_load_next           (),
      .group_pass                (),
      .group_slot                (),
      .group_last                (),
      .add_clear                 (),
      .uncovered_load            (),
      .drop_clear                (),
      .start_next                (),
      .cover_select              (),
      .bitmap_pick               (),
      .bank_command_valid        (),
      .bank_command_next         (),
      .bank_write_next           (),
      .bank_command_write        (),
      .bank_command_address      (),
      .bank_command_data_select  (),
      .bank_command_mask_select  (),
      .command_pass_read         (),
      .command_pass_first        (),
      .command_free_input        (),
      .command_slot              (),
      .pick_valid                (),
      .pick_middle               (),
      .source_quarter            (),
      .lane_debug_data           (lane_debug_data),
      .result_reserve            (),
      .result_release            (),
      .result_push               (),
      .result_push_next          (),
      .result_data               (),
      .result_last               (),
      .count_add_done            (count_add_done),
      .count_add_refused         (count_add_refused),
      .count_add_rejected        (count_add_rejected),
      .count_drop_done           (count_drop_done),
      .count_drop_rejected       (count_drop_rejected),
      .count_parity_error        (count_parity_error),
      .count_stall               (count_stall),
      .engine_idle               (engine_idle),
      .engine_halted             (engine_halted),
      .debug_valid               (debug_valid),
      .debug_write               (debug_write),
      .debug_memory              (debug_memory),
      .debug_bank                (debug_bank),
      .debug_address             (debug_address),
      .debug_done                (debug_done),
      .debug_error               (debug_error),
      .debug_rdata               (debug_rdata),
      .debug_availability_waiting(debug_availability_waiting),
      .map_debug_request         (map_debug_request),
      .map_debug_request_next    (map_debug_request_next),
      .map_debug_write           (map_debug_write),
      .map_debug_egress          (map_debug_egress),
      .map_debug_bank            (map_debug_bank),
      .map_debug_address         (map_debug_address),
      .map_debug_done            (map_debug_done),
      .map_debug_rdata           (map_debug_rdata)
  );

  rc_registers u_registers (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .test_mode          (test_mode),
      .bridge_req_valid   (bridge_req_valid),
      .bridge_write       (bridge_write),
      .bridge_address     (bridge_address),
      .bridge_wdata       (bridge_wdata),
      .bridge_ack         (),
      .bridge_rdata       (),
      .bridge_error       (),
      .core_ready         (core_ready),
      .count_add_done     (count_add_done),
      .count_add_refused  (count_add_refused),
      .count_add_rejected (count_add_rejected),
      .count_drop_done    (count_drop_done),
      .count_drop_rejected(count_drop_rejected),
      .count_frame        (count_frame),
      .count_parity_error (count_parity_error),
      .count_stall        (count_stall),
      .engine_idle        (engine_idle),
      .engine_halted      (engine_halted),
      .halt_request       (halt_request),
      .irq_core           (),
      .debug_valid        (debug_valid),
      .debug_write        (debug_write),
      .debug_memory       (debug_memory),
      .debug_bank         (debug_bank),
      .debug_address      (debug_address),
      .debug_wdata        (debug_wdata),
      .debug_done         (debug_done),
      .debug_error        (debug_error),
      .debug_rdata        (debug_rdata)
  );

  assign core_ready = init_done;

  rc_map_manager u_map_manager (
      .clk                       (clk),
      .rst_n                     (core_rst_n),
      .test_mode                 (test_mode),
      .scan_en                   (scan_en),
      .init_done                 (init_done),
      .frame_req                 (frame_req),
      .frame_ack                 (frame_ack),
      .frame_pending             (frame_pending),
      .count_frame               (count_frame),
      .engine_free               (engine_free),
      .result_empty              (result_empty),
      .availability_changed      (availability_changed),
      .debug_availability_waiting(debug_availability_waiting),
      .array_command_valid       (array_command_valid),
      .array_command_next        (array_command_next),
      .array_command_write       (array_command_write),
      .array_command_address     (array_command_address),
      .array_command_data_select (array_command_data_select),
      .realign_active            (realign_active),
      .slot_allocate             (slot_allocate),
      .slot_allocated            (slot_allocated),
      .slot_stored               (slot_stored),
      .slot_kind                 (slot_kind),
      .slot_source               (slot_source),
      .slot_count                (slot_count),
      .slot_bank_hits            (slot_bank_hits),
      .slot_owed                 (slot_owed),
      .slot_bank_total           (slot_bank_total),
      .slot_addresses            (slot_addresses),
      .maps_done                 (maps_done),
      .run_slot                  (run_slot),
      .slot_started              (slot_started),
      .halt_request              (halt_request),
      .decision                  (decision),
      .decision_next             (decision_next),
      .decision_write            (decision_write),
      .drop_go                   (drop_go),
      .context_load              (context_load),
      .pass_valid                (pass_valid),
      .pass_middle               (pass_middle),
      .add_start_ok              (add_start_ok),
      .check_source_busy         (check_source_busy),
      .check_entry_conflict      (check_entry_conflict),
      .check_parity_error        (check_parity_error),
      .run_reads_checked         (run_reads_checked),
      .drop_ready                (drop_ready),
      .drop_connected            (drop_connected),
      .drop_count_differs        (drop_count_differs),
      .drop_k                    (drop_k),
      .drop_middle               (drop_middle),
      .map_idle                  (map_idle),
      .drop_found                (),
      .drop_pass                 (),
      .drop_switch               (),
      .drop_accumulate_next      (),
      .write_switch              (),
      .write_cover_hit           (write_cover_hit),
      .map_debug_request         (map_debug_request),
      .map_debug_request_next    (map_debug_request_next),
      .map_debug_write           (map_debug_write),
      .map_debug_egress          (map_debug_egress),
      .map_debug_bank            (map_debug_bank),
      .map_debug_address         (map_debug_address),
      .map_debug_data            (debug_wdata[31:0]),
      .map_debug_done            (map_debug_done),
      .map_debug_rdata           (map_debug_rdata)
  );

  // Hold the engine while a map debug write is open
  // These steps make the lemma inductive. A register write is taken only
  // between debug accesses, so the halt and the write bit stay put while
  // the engine waits on the map, and the engine starts nothing while halted.
  logic map_write_open;

  assign map_write_open = (u_engine.debug_state == u_engine.DEBUG_MAP) & debug_write;

  always_comb begin
    assert (!u_registers.debug_valid | !u_registers.command_pending);
    assert ((u_engine.debug_state != u_engine.DEBUG_MAP) | u_registers.debug_valid);
    assert (!map_write_open | (halt_request & (u_engine.state == u_engine.STATE_IDLE)));
    assert (!u_map_manager.debug_issued | (u_engine.debug_state == u_engine.DEBUG_MAP));
  end

  // Check that a write decision never meets a recheck of a started slot
  // The walker loads its write-decision copy of the next state only when
  // write_go is high, so a stuck walk_slot_started in that copy can change
  // nothing while this holds.
  for (genvar bank = 0; bank < 4; bank++) begin : g_lemma
    logic collision;

    assign collision = u_map_manager.g_egress[bank].write_go & u_map_manager.recheck
                     & u_map_manager.g_egress[bank].walk_slot_started;

    always_comb assert (!collision);
  end

  // Read free words from the map SRAMs
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign u_map_manager.g_egress[bank].u_egress.u_macro.A_DOUT   = egress_macro_data[bank];
    assign u_map_manager.g_ingress[bank].u_ingress.u_macro.A_DOUT = ingress_macro_data[bank];
  end

endmodule
