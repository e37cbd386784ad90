// barreleye-rc route computer

module barreleye_rc #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        req_valid,
    output logic        req_ready,
    input  logic        req_last,
    input  logic [63:0] req_data,
    output logic        res_valid,
    input  logic        res_ready,
    output logic        res_last,
    output logic [63:0] res_data,
    input  logic        frame_req,
    output logic        frame_ack,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq
);

  localparam int BANKS_PER_LANE = 8 / LANES;
  localparam int SLOT_BITS      = $clog2(128 / LANES);

  logic                   core_rst_n;
  logic                   core_ready;

  // Intake
  logic                   arriving;
  logic                   fill_slot;
  logic [1:0]             slot_allocate;
  logic [1:0]             slot_allocated;
  logic [1:0]             slot_finished;
  logic [1:0]             slot_received;
  logic [1:0]             slot_stored;
  logic [1:0][1:0]        slot_kind;
  logic [1:0]             slot_drop_opcode;
  logic [1:0]             slot_format_error;
  logic [1:0][9:0]        slot_source;
  logic [1:0][6:0]        slot_count;
  logic [1:0][15:0]       slot_tag;
  logic [1:0][4:0]        slot_flags;
  logic [1:0][63:0]       slot_uncovered;
  logic [1:0][63:0][3:0]  slot_bank_hits;
  logic [1:0][6:0]        slot_owed;
  logic [1:0][3:0][6:0]   slot_bank_total;
  logic [1:0][63:0][7:0]  slot_addresses;
  logic [1:0]             engine_finish;
  logic [1:0]             maps_done;

  // Engine and map manager
  logic                   run_slot;
  logic                   started_slot;
  logic [1:0]             slot_started;
  logic                   add_start_ok;
  logic                   check_source_busy;
  logic                   check_entry_conflict;
  logic                   check_parity_error;
  logic                   run_reads_checked;
  logic                   drop_ready;
  logic                   drop_connected;
  logic                   drop_count_differs;
  logic [1:0]             drop_k;
  logic [2:0][6:0]        drop_middle;
  logic [3:0]             drop_found;
  logic [3:0][1:0]        drop_pass;
  logic [3:0][5:0]        drop_switch;
  logic                   drop_accumulate_next;
  logic [3:0][5:0]        write_switch;
  logic [3:0][1:0]        write_cover_hit;
  logic                   map_idle;
  logic                   realign_active;
  logic                   frame_pending;
  logic                   array_command_valid;
  logic                   array_command_next;
  logic                   array_command_write;
  logic [5:0]             array_command_address;
  logic [1:0]             array_command_data_select;
  logic                   engine_free;
  logic                   decision;
  logic                   decision_write;
  logic                   decision_next;
  logic                   drop_go;
  logic                   context_load;
  logic                   context_load_next;
  logic                   availability_changed;
  logic                   debug_availability_waiting;
  logic                   map_debug_request;
  logic                   map_debug_request_next;
  logic                   map_debug_write;
  logic                   map_debug_egress;
  logic [1:0]             map_debug_bank;
  logic [7:0]             map_debug_address;
  logic                   map_debug_done;
  logic [31:0]            map_debug_rdata;

  // Selector
  logic [LANES-1:0][6:0]  lane_count;
  logic [LANES-1:0][63:0] lane_cover;
  logic                   group_load;
  logic                   group_load_next;
  logic [1:0]             group_pass;
  logic [SLOT_BITS-1:0]   group_slot;
  logic                   group_last;
  logic                   add_clear;
  logic                   uncovered_load;
  logic                   drop_clear;
  logic                   start_next;
  logic [1:0]             cover_select;
  logic [1:0]             bitmap_pick;
  logic [63:0]            uncovered;
  logic                   uncovered_left;
  logic [2:0]             pass_valid;
  logic [2:0][6:0]        pass_middle;
  logic [63:0]            result_bitmap;
  logic [63:0]            cover_bus;

  // Availability banks
  logic [7:0]             bank_command_valid;
  logic [7:0]             bank_command_next;
  logic [7:0]             bank_write_next;
  logic [7:0]             bank_command_write;
  logic [7:0][5:0]        bank_command_address;
  logic [7:0][1:0]        bank_command_data_select;
  logic [7:0][1:0]        bank_command_mask_select;
  logic                   command_pass_read;
  logic                   command_pass_first;
  logic                   command_free_input;
  logic [SLOT_BITS-1:0]   command_slot;
  logic [2:0]             pick_valid;
  logic [2:0][6:0]        pick_middle;
  logic [1:0]             source_quarter;
  logic [LANES:0][63:0]   debug_chain;

  // Results
  logic                   result_reserve;
  logic                   result_release;
  logic                   result_push;
  logic                   result_push_next;
  logic [63:0]            result_data;
  logic                   result_last;
  logic                   result_room;
  logic                   result_empty;

  // Registers
  logic                   bridge_req_valid;
  logic                   bridge_write;
  logic [11:2]            bridge_address;
  logic [31:0]            bridge_wdata;
  logic                   bridge_ack;
  logic [31:0]            bridge_rdata;
  logic                   bridge_error;
  logic                   count_add_done;
  logic                   count_add_refused;
  logic                   count_add_rejected;
  logic                   count_drop_done;
  logic                   count_drop_rejected;
  logic                   count_frame;
  logic                   count_parity_error;
  logic                   count_stall;
  logic                   engine_idle;
  logic                   engine_halted;
  logic                   halt_request;
  logic                   irq_core;
  logic                   debug_valid;
  logic                   debug_write;
  logic [1:0]             debug_memory;
  logic [2:0]             debug_bank;
  logic [7:0]             debug_address;
  logic [63:0]            debug_wdata;
  logic                   debug_done;
  logic                   debug_error;
  logic [63:0]            debug_rdata;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Release the core reset in clk
  rc_reset_sync u_reset_sync (
      .clk        (clk),
      .async_rst_n(rst_n),
      .test_mode  (test_mode),
      .rst_n      (core_rst_n)
  );

  rc_intake u_intake (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .core_ready       (core_ready),
      .req_valid        (req_valid),
      .req_ready        (req_ready),
      .req_last         (req_last),
      .req_data         (req_data),
      .engine_finish    (engine_finish),
      .maps_done        (maps_done),
      .arriving         (arriving),
      .fill_slot        (fill_slot),
      .slot_allocate    (slot_allocate),
      .slot_allocated   (slot_allocated),
      .slot_finished    (slot_finished),
      .slot_received    (slot_received),
      .slot_stored      (slot_stored),
      .slot_kind        (slot_kind),
      .slot_drop_opcode (slot_drop_opcode),
      .slot_format_error(slot_format_error),
      .slot_source      (slot_source),
      .slot_count       (slot_count),
      .slot_tag         (slot_tag),
      .slot_flags       (slot_flags),
      .slot_uncovered   (slot_uncovered),
      .slot_bank_hits   (slot_bank_hits),
      .slot_owed        (slot_owed),
      .slot_bank_total  (slot_bank_total),
      .slot_addresses   (slot_addresses)
  );

  rc_engine #(
      .LANES(LANES)
  ) u_engine (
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
      .context_load_next         (context_load_next),
      .availability_changed      (availability_changed),
      .uncovered_left            (uncovered_left),
      .pass_valid                (pass_valid),
      .pass_middle               (pass_middle),
      .result_bitmap             (result_bitmap),
      .group_load                (group_load),
      .group_load_next           (group_load_next),
      .group_pass                (group_pass),
      .group_slot                (group_slot),
      .group_last                (group_last),
      .add_clear                 (add_clear),
      .uncovered_load            (uncovered_load),
      .drop_clear                (drop_clear),
      .start_next                (start_next),
      .cover_select              (cover_select),
      .bitmap_pick               (bitmap_pick),
      .bank_command_valid        (bank_command_valid),
      .bank_command_next         (bank_command_next),
      .bank_write_next           (bank_write_next),
      .bank_command_write        (bank_command_write),
      .bank_command_address      (bank_command_address),
      .bank_command_data_select  (bank_command_data_select),
      .bank_command_mask_select  (bank_command_mask_select),
      .command_pass_read         (command_pass_read),
      .command_pass_first        (command_pass_first),
      .command_free_input        (command_free_input),
      .command_slot              (command_slot),
      .pick_valid                (pick_valid),
      .pick_middle               (pick_middle),
      .source_quarter            (source_quarter),
      .lane_debug_data           (debug_chain[LANES]),
      .result_reserve            (result_reserve),
      .result_release            (result_release),
      .result_push               (result_push),
      .result_push_next          (result_push_next),
      .result_data               (result_data),
      .result_last               (result_last),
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

  // Start the debug read chain empty at the first lane
  assign debug_chain[0] = 64'd0;

  // Lanes, one to eight/LANES availability banks each
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS_PER_LANE-1:0]        command_valid;
    logic [BANKS_PER_LANE-1:0]        command_write;
    logic [BANKS_PER_LANE-1:0]        next_command;
    logic [BANKS_PER_LANE-1:0]        next_write;
    logic [BANKS_PER_LANE-1:0][5:0]   command_address;
    logic [BANKS_PER_LANE-1:0][1:0]   command_data_select;
    logic [BANKS_PER_LANE-1:0][1:0]   command_mask_select;

    // Bank lane + LANES * index belongs to this lane
    for (genvar index = 0; index < BANKS_PER_LANE; index++) begin : g_bank
      assign command_valid[index]               = bank_command_valid[lane + LANES * index];
      assign command_write[index]               = bank_command_write[lane + LANES * index];
      assign next_command[index]                = bank_command_next[lane + LANES * index];
      assign next_write[index]                  = bank_write_next[lane + LANES * index];
      assign command_address[index]             = bank_command_address[lane + LANES * index];
      assign command_data_select[index]         = bank_command_data_select[lane + LANES * index];
      assign command_mask_select[index]         = bank_command_mask_select[lane + LANES * index];
    end

    rc_lane #(
        .LANES(LANES),
        .LANE (lane)
    ) u_lane (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .command_valid      (command_valid),
        .command_write      (command_write),
        .command_address    (command_address),
        .command_data_select(command_data_select),
        .command_mask_select(command_mask_select),
        .next_command       (next_command),
        .next_write         (next_write),
        .command_pass_read  (command_pass_read),
        .command_pass_first (command_pass_first),
        .command_free_input (command_free_input),
        .command_slot       (command_slot),
        .uncovered          (uncovered),
        .cover_bus          (cover_bus),
        .debug_data         (debug_wdata),
        .debug_bank         (debug_bank),
        .debug_chain_in     (debug_chain[lane]),
        .pick_valid         (pick_valid),
        .pick_middle        (pick_middle),
        .source_quarter     (source_quarter),
        .count              (lane_count[lane]),
        .cover_bits         (lane_cover[lane]),
        .debug_chain_out    (debug_chain[lane + 1])
    );
  end

  rc_selector #(
      .LANES(LANES)
  ) u_selector (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .lane_count       (lane_count),
      .lane_cover       (lane_cover),
      .group_load       (group_load),
      .group_load_next  (group_load_next),
      .group_pass       (group_pass),
      .group_slot       (group_slot),
      .group_last       (group_last),
      .add_clear        (add_clear),
      .uncovered_load   (uncovered_load),
      .uncovered_in     (slot_uncovered[started_slot]),
      .drop_clear       (drop_clear),
      .start_next       (start_next),
      .drop_found       (drop_found),
      .drop_pass        (drop_pass),
      .drop_switch      (drop_switch),
      .drop_accumulate_next(drop_accumulate_next),
      .context_load_next(context_load_next),
      .write_switch     (write_switch),
      .cover_select     (cover_select),
      .bitmap_pick      (bitmap_pick),
      .uncovered        (uncovered),
      .uncovered_left   (uncovered_left),
      .pass_valid       (pass_valid),
      .pass_middle      (pass_middle),
      .write_cover_hit  (write_cover_hit),
      .result_bitmap    (result_bitmap),
      .cover_bus        (cover_bus)
  );

  rc_map_manager #(
      .LANES(LANES)
  ) u_map_manager (
      .clk                       (clk),
      .rst_n                     (core_rst_n),
      .test_mode                 (test_mode),
      .scan_en                   (scan_en),
      .init_done                 (core_ready),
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
      .drop_found                (drop_found),
      .drop_pass                 (drop_pass),
      .drop_switch               (drop_switch),
      .drop_accumulate_next      (drop_accumulate_next),
      .write_switch              (write_switch),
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

  rc_result u_result (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .test_mode          (test_mode),
      .reserve            (result_reserve),
      .release_reservation(result_release),
      .push               (result_push),
      .push_next          (result_push_next),
      .push_data          (result_data),
      .push_last          (result_last),
      .room               (result_room),
      .empty              (result_empty),
      .res_valid          (res_valid),
      .res_ready          (res_ready),
      .res_last           (res_last),
      .res_data           (res_data)
  );

  rc_registers u_registers (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .test_mode          (test_mode),
      .bridge_req_valid   (bridge_req_valid),
      .bridge_write       (bridge_write),
      .bridge_address     (bridge_address),
      .bridge_wdata       (bridge_wdata),
      .bridge_ack         (bridge_ack),
      .bridge_rdata       (bridge_rdata),
      .bridge_error       (bridge_error),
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
      .irq_core           (irq_core),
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

  rc_apb_bridge u_apb_bridge (
      .pclk            (pclk),
      .presetn         (presetn),
      .clk             (clk),
      .core_rst_n      (core_rst_n),
      .test_mode       (test_mode),
      .apb_psel        (apb_psel),
      .apb_penable     (apb_penable),
      .apb_pwrite      (apb_pwrite),
      .apb_paddr       (apb_paddr),
      .apb_pwdata      (apb_pwdata),
      .apb_prdata      (apb_prdata),
      .apb_pready      (apb_pready),
      .apb_pslverr     (apb_pslverr),
      .irq             (irq),
      .irq_core        (irq_core),
      .core_ready      (core_ready),
      .bridge_req_valid(bridge_req_valid),
      .bridge_write    (bridge_write),
      .bridge_address  (bridge_address),
      .bridge_wdata    (bridge_wdata),
      .bridge_ack      (bridge_ack),
      .bridge_rdata    (bridge_rdata),
      .bridge_error    (bridge_error)
  );

endmodule
