// Map manager, initialization and frame handshake

module rc_map_manager
  import rc_pkg::*;
#(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  scan_en,

    // Initialization and frame boundary
    output logic                  init_done,
    input  logic                  frame_req,
    output logic                  frame_ack,
    output logic                  frame_pending,
    output logic                  count_frame,
    input  logic                  engine_free,
    input  logic                  result_empty,
    input  logic                  availability_changed,
    input  logic                  debug_availability_waiting,
    output logic                  array_command_valid,
    output logic                  array_command_next,
    output logic                  array_command_write,
    output logic [5:0]            array_command_address,
    output logic [1:0]            array_command_data_select,
    output logic                  realign_active,

    // Request slots
    input  logic [1:0]            slot_allocate,
    input  logic [1:0]            slot_allocated,
    input  logic [1:0]            slot_stored,
    input  logic [1:0][1:0]       slot_kind,
    input  logic [1:0][9:0]       slot_source,
    input  logic [1:0][6:0]       slot_count,
    input  logic [1:0][63:0][3:0] slot_bank_hits,
    input  logic [1:0][6:0]       slot_owed,
    input  logic [1:0][3:0][6:0]  slot_bank_total,
    input  logic [1:0][63:0][7:0] slot_addresses,
    output logic [1:0]            maps_done,

    // Engine
    input  logic                  run_slot,
    input  logic [1:0]            slot_started,
    input  logic                  halt_request,
    input  logic                  decision,
    input  logic                  decision_next,
    input  logic                  decision_write,
    input  logic                  drop_go,
    input  logic                  context_load,
    input  logic [2:0]            pass_valid,
    input  logic [2:0][6:0]       pass_middle,
    output logic                  add_start_ok,
    output logic                  check_source_busy,
    output logic                  check_entry_conflict,
    output logic                  check_parity_error,
    output logic                  run_reads_checked,
    output logic                  drop_ready,
    output logic                  drop_connected,
    output logic                  drop_count_differs,
    output logic [1:0]            drop_k,
    output logic [2:0][6:0]       drop_middle,
    output logic                  map_idle,

    // Selector
    output logic [3:0]            drop_found,
    output logic [3:0][1:0]       drop_pass,
    output logic [3:0][5:0]       drop_switch,
    output logic                  drop_accumulate_next,
    output logic [3:0][5:0]       write_switch,
    input  logic [3:0][1:0]       write_cover_hit,

    // Debug window
    input  logic                  map_debug_request,
    input  logic                  map_debug_request_next,
    input  logic                  map_debug_write,
    input  logic                  map_debug_egress,
    input  logic [1:0]            map_debug_bank,
    input  logic [7:0]            map_debug_address,
    input  logic [31:0]           map_debug_data,
    output logic                  map_debug_done,
    output logic [31:0]           map_debug_rdata
);

  localparam int MIDDLES_PER_LANE = 128 / LANES;

  // Last cycle in which a started add's busy-check reads may be issued
  localparam int READ_DEADLINE = 3 * MIDDLES_PER_LANE + 10;

  // Walker phases
  localparam logic [1:0] PHASE_READ  = 2'd0;
  localparam logic [1:0] PHASE_WAIT  = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;

  // Response kinds
  localparam logic [1:0] TAG_ADD   = 2'd0;
  localparam logic [1:0] TAG_DROP  = 2'd1;
  localparam logic [1:0] TAG_DEBUG = 2'd2;

  // Frame states
  localparam logic [1:0] FRAME_IDLE  = 2'd0;
  localparam logic [1:0] FRAME_COPY  = 2'd1;
  localparam logic [1:0] FRAME_DRAIN = 2'd2;
  localparam logic [1:0] FRAME_ACK   = 2'd3;

  logic                  ingress_clk;
  logic                  context_clk;
  logic                  write_context_clk;
  logic                  map_enable_next;
  logic                  ingress_enable;
  logic                  context_enable;

  logic [8:0]            init_count;
  logic                  init_active;

  logic                  frame_req_seen;
  logic [1:0]            frame_state;
  logic                  dirty;
  logic                  copy_start;
  logic [3:0]            copy_group;
  logic [2:0]            copy_step;
  logic [2:0]            copy_offset;
  logic [4:0]            copy_word;
  logic                  copy_hold;
  logic                  copy_last;

  logic [3:0][1:0][63:0] bank_hit;
  logic [1:0][63:0][7:0] entry_address;

  logic                  debug_issued;
  logic                  recheck;

  // Egress walkers
  logic [3:0]            walk_slot;
  logic [3:0][1:0]       walk_phase;
  logic [3:0][6:0]       walk_found;
  logic [3:0]            entry_valid;
  logic [3:0]            entry_armed;
  logic [3:0]            entry_write;
  logic [3:0]            entry_drop;
  logic [3:0]            entry_slot;
  logic [3:0][7:0]       entry_value;
  logic [3:0]            walk_issue;
  logic [3:0]            walk_find;
  logic [3:0]            walk_debug_grant;
  logic [3:0][15:0]      egress_word;
  logic [3:0]            egress_command_valid;
  logic [3:0]            egress_command_write;
  logic [3:0][7:0]       egress_command_address;
  logic [3:0][15:0]      egress_command_data;
  logic [3:0][15:0]      egress_read_data;
  logic [3:0]            tag_a_valid;
  logic [3:0][1:0]       tag_a_kind;
  logic [3:0]            tag_a_slot;
  logic [3:0][5:0]       tag_a_switch;
  logic [3:0]            tag_m_valid;
  logic [3:0][1:0]       tag_m_kind;
  logic [3:0]            tag_m_slot;
  logic [3:0][5:0]       tag_m_switch;
  logic [3:0]            tag_b_valid;
  logic [3:0][1:0]       tag_b_kind;
  logic [3:0]            tag_b_slot;
  logic [3:0][5:0]       tag_b_switch;
  logic [3:0]            response_parity;
  logic [3:0]            response_busy;
  logic [3:0]            response_mismatch;
  logic [3:0][1:0]       response_pass;
  logic [3:0]            bank_checked;
  logic                  ingress_checked;
  logic                  ingress_deciding;
  logic [3:0]            walk_over;
  logic [3:0]            walk_start_ok;
  logic [6:0]            run_owed;
  logic [1:0][3:0]       passed;
  logic [1:0]            ingress_passed;
  logic                  ingress_open;
  logic [9:0]            ingress_source;
  logic [5:0]            run_edge;

  // Ingress sequencer
  logic                  ingress_slot;
  logic                  ingress_phase;
  logic                  ingress_read;
  logic                  ingress_write;
  logic [1:0]            ingress_bank;
  logic [3:0]            ingress_command_valid;
  logic [3:0]            ingress_command_write;
  logic [7:0]            ingress_command_address;
  logic [3:0][7:0]       ingress_debug_address;
  logic [3:0][31:0]      ingress_debug_data;
  logic [3:0][31:0]      ingress_read_data;
  logic [3:0]            ingress_debug_grant;
  logic                  ingress_tag_a_valid;
  logic [1:0]            ingress_tag_a_kind;
  logic                  ingress_tag_a_slot;
  logic [1:0]            ingress_tag_a_bank;
  logic                  ingress_tag_m_valid;
  logic [1:0]            ingress_tag_m_kind;
  logic                  ingress_tag_m_slot;
  logic [1:0]            ingress_tag_m_bank;
  logic                  ingress_tag_b_valid;
  logic [1:0]            ingress_tag_b_kind;
  logic                  ingress_tag_b_slot;
  logic [1:0]            ingress_tag_b_bank;
  logic [31:0]           ingress_response;
  logic [31:0]           ingress_write_word;

  // Check results
  logic [1:0]            source_busy;
  logic [1:0]            destination_busy;
  logic [1:0]            parity_error;
  logic                  drop_context_valid;
  logic [6:0]            drop_count;
  logic                  response_source_busy;

  // Write context of the last done add
  logic [6:0]            context_middle_0;
  logic [6:0]            context_middle_1;
  logic [6:0]            context_middle_2;
  logic [5:0]            context_edge;
  logic [6:0]            write_middle_2;

  // Gate the map ports, walkers and checks while no request is held
  // Each egress walker, each ingress bank and the ingress read pipeline has
  // its own gate, and all of them open on this forecast of the next cycle.
  // A debug access is covered by the engine's map request, which lasts
  // until its answer. The registers that a header's allocation loads in its
  // own cycle run on the free-running clock.
  assign map_enable_next = (|slot_allocate) | (|slot_allocated) | init_active | map_debug_request_next
                         | (|tag_a_valid) | (|tag_m_valid) | ingress_tag_a_valid | ingress_tag_m_valid
                         | (|entry_valid) | (|walk_find);

  // Register the forecast beside each gate
  // These flops have no reset, as the forecast is high in reset for the
  // initialization that follows. Synthesis keeps each one, so that equal
  // forecasts are not merged into one flop far from its gates.
  (* keep *)
  always_ff @(posedge clk) begin
    ingress_enable <= map_enable_next;
  end

  rc_clock_gate u_ingress_gate (
      .clk      (clk),
      .enable   (ingress_enable),
      .test_mode(test_mode),
      .gated_clk(ingress_clk)
  );

  // Gate the write and drop contexts to their loads
  // The decision forecast covers a drop's whole wait for its checks, and the
  // context registers hold their values in a cycle without a load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_enable <= 1'b0;
    end else begin
      context_enable <= decision_next | ingress_tag_m_valid;
    end
  end

  rc_clock_gate u_context_gate (
      .clk      (clk),
      .enable   (context_enable),
      .test_mode(test_mode),
      .gated_clk(context_clk)
  );

  // Write every SRAM word once after reset
  assign init_active = !init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      init_done  <= 1'b0;
    end else if (init_active) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // Register the frame request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_req_seen <= 1'b0;
    end else begin
      frame_req_seen <= frame_req;
    end
  end

  assign frame_pending = ((frame_state == FRAME_IDLE) & frame_req_seen & !frame_ack & init_done)
                       | (frame_state == FRAME_COPY) | (frame_state == FRAME_DRAIN);
  assign copy_start    = (frame_state == FRAME_IDLE) & frame_req_seen & !frame_ack & init_done & engine_free
                       & dirty;
  assign count_frame   = (frame_state == FRAME_DRAIN) & result_empty;

  // Step the frame states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      frame_ack   <= 1'b0;
      dirty       <= 1'b0;
    end else begin
      dirty <= (dirty & !copy_start) | availability_changed;
      case (frame_state)
        FRAME_IDLE: begin
          if (frame_req_seen & !frame_ack & init_done & engine_free) begin
            frame_state <= dirty ? FRAME_COPY : FRAME_DRAIN;
          end
        end
        FRAME_COPY: begin
          if (copy_last) begin
            frame_state <= FRAME_DRAIN;
          end
        end
        FRAME_DRAIN: begin
          if (result_empty) begin
            frame_state <= FRAME_ACK;
            frame_ack   <= 1'b1;
          end
        end
        default: begin
          if (!frame_req_seen) begin
            frame_state <= FRAME_IDLE;
            frame_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Copy the next page to the live page in groups of three words
  // Each group reads three words and writes them back three cycles later,
  // when each read word has passed the read register into the write data
  // register. A debug access waiting on the availability gets the cycle
  // before a group.
  assign realign_active = frame_state == FRAME_COPY;
  assign copy_hold      = (copy_step == 3'd0) & debug_availability_waiting;
  assign copy_last      = (copy_group == 4'd10) & (copy_step == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_group <= 4'd0;
      copy_step  <= 3'd0;
    end else if (!realign_active) begin
      copy_group <= 4'd0;
      copy_step  <= 3'd0;
    end else if (!copy_hold) begin
      if (copy_step == 3'd5) begin
        copy_step  <= 3'd0;
        copy_group <= copy_group + 4'd1;
      end else begin
        copy_step <= copy_step + 3'd1;
      end
    end
  end

  // Drive the command to every availability bank
  always_comb begin
    copy_offset               = (copy_step >= 3'd3) ? copy_step - 3'd3 : copy_step;
    copy_word                 = 5'(copy_group * 4'd3) + 5'(copy_offset);
    array_command_valid       = 1'b0;
    array_command_write       = 1'b0;
    array_command_address     = 6'd0;
    array_command_data_select = DATA_ONES;
    if (init_active) begin
      array_command_valid   = init_count < 9'd64;
      array_command_write   = 1'b1;
      array_command_address = init_count[5:0];
    end else if (realign_active & !copy_hold) begin
      array_command_valid       = !((copy_group == 4'd10) & ((copy_step == 3'd2) | (copy_step == 3'd5)));
      array_command_write       = copy_step >= 3'd3;
      array_command_address     = {copy_step >= 3'd3, copy_word};
      array_command_data_select = DATA_COPY;
    end
  end

  // Forecast an initialization or realignment command
  assign array_command_next = init_active | copy_start | realign_active;

  // Split each stored destination into its word and bank marks
  for (genvar slot = 0; slot < 2; slot++) begin : g_list
    for (genvar entry = 0; entry < 64; entry++) begin : g_entry
      assign entry_address[slot][entry] = slot_addresses[slot][entry];

      for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign bank_hit[bank][slot][entry] = slot_bank_hits[slot][entry][bank];
      end
    end
  end

  // Recheck a waiting add after a debug write to a map
  assign recheck = debug_issued & map_debug_write;

  // Pick the egress-map entry for a done add's destination
  // Passes 1 and 2 are final when the context loads, and the third middle
  // comes straight from the selector in the decision cycle.
  assign write_middle_2 = decision ? pass_middle[2] : context_middle_2;

  for (genvar bank = 0; bank < 4; bank++) begin : g_egress
    logic [6:0]  total;
    logic [6:0]  run_total;
    logic [1:0][63:0] slot_candidates;
    logic [1:0][7:0]  slot_group_any;
    logic [1:0][7:0]  slot_group_bits;
    logic [5:0]  tag_edge;
    logic [63:0] passed_next;
    logic [1:0]  slot_found;
    logic [1:0]  slot_opens;
    logic [1:0]  slot_skips;
    logic [1:0]  slot_reads;
    logic [1:0]  slot_if_found;
    logic [1:0]  slot_if_idle;
    logic [1:0][7:0]  slot_group_below;
    logic [1:0][7:0]  slot_group_first;
    logic [1:0][7:0]  slot_within_below;
    logic [1:0][7:0]  slot_within_first;
    logic [1:0][63:0] slot_passed_next;
    logic [1:0][7:0][7:0] group_address;
    logic [1:0][7:0] slot_value;
    logic        candidate_found;
    logic [7:0]  candidate_value;
    logic        walk_slot_started;
    logic        read_allowed;
    logic        kind_skip;
    logic        deciding;
    logic        write_go;
    logic [1:0]  next_slot;
    logic [1:0][1:0]  next_phase;
    logic [1:0][63:0] next_walked;
    logic [1:0][6:0]  next_count;
    logic [1:0]  next_valid;
    logic [1:0]  next_armed;
    logic [1:0]  next_write;
    logic [1:0]  next_drop;
    logic [1:0]  next_entry_slot;
    logic [1:0][7:0]  next_value;
    logic [1:0][1:0]  next_passed_slots;
    logic        done_if_found;
    logic        done_if_idle;
    logic [5:0]  entry_switch;
    logic [6:0]  entry_middle;
    logic        entry_parity;
    logic        walk_on_run;
    logic [6:0]  other_total;
    logic [8:0]  owed_sum;
    logic        unfound_nonzero;
    logic        owed_extra;
    logic        response_kind_drop;
    logic [6:0]  response_middle;
    logic [2:0]  response_match;
    logic       walk_slot_q;
    logic [1:0] walk_phase_q;
    logic [63:0] walk_passed_q;
    logic [6:0] walk_found_q;
    logic       entry_valid_q;
    logic       entry_armed_q;
    logic       entry_write_q;
    logic       entry_drop_q;
    logic       entry_slot_q;
    logic [7:0] entry_value_q;
    logic       tag_a_valid_q;
    logic [1:0] tag_a_kind_q;
    logic       tag_a_slot_q;
    logic [5:0] tag_a_switch_q;
    logic       tag_m_valid_q;
    logic [1:0] tag_m_kind_q;
    logic       tag_m_slot_q;
    logic [5:0] tag_m_switch_q;
    logic       tag_b_valid_q;
    logic [1:0] tag_b_kind_q;
    logic       tag_b_slot_q;
    logic [5:0] tag_b_switch_q;
    logic [5:0] tag_b_edge_q;
    logic [1:0]  passed_q;
    logic [1:0]  outcome_find;
    logic        walker_enable;
    logic        walker_clk;

    // Export the walker state
    assign walk_slot[bank] = walk_slot_q;
    assign walk_phase[bank] = walk_phase_q;
    assign walk_found[bank] = walk_found_q;
    assign entry_valid[bank] = entry_valid_q;
    assign entry_armed[bank] = entry_armed_q;
    assign entry_write[bank] = entry_write_q;
    assign entry_drop[bank] = entry_drop_q;
    assign entry_slot[bank] = entry_slot_q;
    assign entry_value[bank] = entry_value_q;
    assign tag_a_valid[bank] = tag_a_valid_q;
    assign tag_a_kind[bank] = tag_a_kind_q;
    assign tag_a_slot[bank] = tag_a_slot_q;
    assign tag_a_switch[bank] = tag_a_switch_q;
    assign tag_m_valid[bank] = tag_m_valid_q;
    assign tag_m_kind[bank] = tag_m_kind_q;
    assign tag_m_slot[bank] = tag_m_slot_q;
    assign tag_m_switch[bank] = tag_m_switch_q;
    assign tag_b_valid[bank] = tag_b_valid_q;
    assign tag_b_kind[bank] = tag_b_kind_q;
    assign tag_b_slot[bank] = tag_b_slot_q;
    assign tag_b_switch[bank] = tag_b_switch_q;
    assign passed[0][bank] = passed_q[0];
    assign passed[1][bank] = passed_q[1];

    assign total             = walk_slot[bank] ? slot_bank_total[1][bank] : slot_bank_total[0][bank];
    assign tag_edge          = tag_b_edge_q;
    assign run_total         = run_slot ? slot_bank_total[1][bank] : slot_bank_total[0][bank];
    assign walk_slot_started = slot_started[walk_slot[bank]];

    // Find the next stored destination of this bank
    // The search runs in two levels of eight, first the lowest group with a
    // candidate and then the lowest candidate in it, each a one-hot select.
    // A flat prefix OR of 64 is mapped as a chain and misses the clock.
    // The walked entries are held as a mask, so no index is encoded.
    // Both slots are searched in full and walk_slot picks only the results,
    // so the walker's slot flop stays off the deep part of the search.
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        // Find the groups with a candidate
        slot_candidates[slot] = bank_hit[bank][slot] & ~walk_passed_q;
        for (int group = 0; group < 8; group++) begin
          slot_group_any[slot][group] = |slot_candidates[slot][8 * group +: 8];
        end
        slot_found[slot] = |slot_group_any[slot];

        // Pick the lowest group with a candidate
        // Reduce each lower set on its own so no OR chain forms
        for (int group = 0; group < 8; group++) begin
          slot_group_below[slot][group] = |(slot_group_any[slot] & ((8'd1 << group) - 8'd1));
          slot_group_first[slot][group] = slot_group_any[slot][group] & !slot_group_below[slot][group];
        end

        // Select that group's candidates and words
        slot_group_bits[slot] = '0;
        group_address[slot]   = '0;
        for (int group = 0; group < 8; group++) begin
          if (slot_group_first[slot][group]) begin
            slot_group_bits[slot] = slot_group_bits[slot] | slot_candidates[slot][8 * group +: 8];
            for (int index = 0; index < 8; index++) begin
              group_address[slot][index] = group_address[slot][index] | entry_address[slot][8 * group + index];
            end
          end
        end

        // Pick the lowest candidate in the group
        for (int index = 0; index < 8; index++) begin
          slot_within_below[slot][index] = |(slot_group_bits[slot] & ((8'd1 << index) - 8'd1));
          slot_within_first[slot][index] = slot_group_bits[slot][index] & !slot_within_below[slot][index];
        end

        slot_value[slot] = '0;
        for (int index = 0; index < 8; index++) begin
          if (slot_within_first[slot][index]) begin
            slot_value[slot] = slot_value[slot] | group_address[slot][index];
          end
        end

        // Mark every entry up to the found one as walked
        for (int group = 0; group < 8; group++) begin
          for (int index = 0; index < 8; index++) begin
            slot_passed_next[slot][8 * group + index] = !slot_group_below[slot][group]
                                                      & (!slot_group_first[slot][group] | !slot_within_below[slot][index]);
          end
        end
      end

      // Take the walked slot's results
      candidate_found = walk_slot[bank] ? slot_found[1] : slot_found[0];
      candidate_value = walk_slot[bank] ? slot_value[1] : slot_value[0];
      passed_next     = walk_slot[bank] ? slot_passed_next[1] : slot_passed_next[0];
    end

    // Decide what the walker may do this cycle
    // Decide both slots first and let walk_slot pick the answers
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot_decide
      assign slot_opens[slot]   = slot_allocated[slot] & !passed_q[slot];
      assign slot_skips[slot]   = slot_opens[slot] & (slot_kind[slot] == KIND_HEADER_ERROR);
      assign slot_reads[slot]   = slot_opens[slot]
                                & (((slot_kind[slot] == KIND_ADD) & (slot_started[slot] | !halt_request))
                                  | ((slot_kind[slot] == KIND_DROP) & slot_started[slot] & drop_go));
      assign slot_if_found[slot] = (walk_found_q + 7'd1) == slot_bank_total[slot][bank];
      assign slot_if_idle[slot]  = walk_found_q == slot_bank_total[slot][bank];
    end

    assign kind_skip    = walk_slot_q ? slot_skips[1] : slot_skips[0];
    assign read_allowed = walk_slot_q ? slot_reads[1] : slot_reads[0];
    assign deciding     = decision & (walk_phase[bank] == PHASE_WAIT) & (walk_slot[bank] == run_slot);
    assign write_go     = deciding & decision_write;

    // Compare both possible counts before finding is known
    assign done_if_found = walk_slot_q ? slot_if_found[1] : slot_if_found[0];
    assign done_if_idle  = walk_slot_q ? slot_if_idle[1] : slot_if_idle[0];

    // Issue the held entry
    // A write found before the decision waits unarmed and goes out in the
    // decision cycle itself, so a done add writes from cycle X + 1 on.
    assign walk_issue[bank] = entry_valid[bank] & (entry_armed[bank] | (write_go & entry_write[bank]));

    // Work out the next walker state for both outcomes of the decision
    // The decision's status settles late, so the walker's next state is
    // formed once with a write and once without, and write_go only picks
    // one at the flops. Outcome 1 implies deciding.
    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
      logic        go;
      logic        issue;
      logic        free;
      logic        find;
      logic        done;
      logic        slot_next;
      logic [1:0]  phase_next;
      logic [63:0] walked_next;
      logic [6:0]  count_next;
      logic        valid_next;
      logic        armed_next;
      logic        write_next;
      logic        drop_next;
      logic        entry_slot_next;
      logic [7:0]  value_next;
      logic [1:0]  passed_slots_next;

      assign go = outcome == 1;

      always_comb begin
        // Find the next entry
        issue = entry_valid_q & (entry_armed_q | (go & entry_write_q));
        free  = !entry_valid_q | issue;
        find  = 1'b0;
        case (walk_phase_q)
          PHASE_READ:  find = read_allowed & candidate_found & free;
          PHASE_WAIT: begin
            if (go) begin
              find = candidate_found & free;
            end else if (!deciding & !recheck) begin
              find = candidate_found & (!entry_valid_q | (issue & !entry_write_q));
            end
          end
          PHASE_WRITE: find = candidate_found & free;
          default:     find = 1'b0;
        endcase
        done = find ? done_if_found : done_if_idle;

        // Hold by default
        slot_next         = walk_slot_q;
        phase_next        = walk_phase_q;
        walked_next       = walk_passed_q;
        count_next        = walk_found_q;
        valid_next        = entry_valid_q;
        armed_next        = entry_armed_q;
        write_next        = entry_write_q;
        drop_next         = entry_drop_q;
        entry_slot_next   = entry_slot_q;
        value_next        = entry_value_q;
        passed_slots_next = passed_q;

        // Reopen a slot on its allocation
        for (int slot = 0; slot < 2; slot++) begin
          if (slot_allocate[slot]) begin
            passed_slots_next[slot] = 1'b0;
          end
        end

        // Load or release the entry register
        if (find) begin
          valid_next      = 1'b1;
          armed_next      = (walk_phase_q != PHASE_WAIT) | go;
          write_next      = walk_phase_q != PHASE_READ;
          drop_next       = slot_kind[walk_slot_q] == KIND_DROP;
          entry_slot_next = walk_slot_q;
          value_next      = candidate_value;
        end else if (issue | (deciding & !go) | (recheck & (walk_phase_q == PHASE_WAIT))) begin
          valid_next = 1'b0;
          armed_next = 1'b0;
        end else if (go & entry_valid_q) begin
          armed_next = 1'b1;
        end
        if (find) begin
          walked_next = passed_next;
          count_next  = walk_found_q + 7'd1;
        end

        // Step the phase
        case (walk_phase_q)
          PHASE_READ: begin
            if (kind_skip) begin
              passed_slots_next[walk_slot_q] = 1'b1;
              slot_next                      = !walk_slot_q;
            end else if (read_allowed & slot_stored[walk_slot_q] & done) begin
              phase_next  = PHASE_WAIT;
              walked_next = 64'd0;
              count_next  = 7'd0;
            end
          end
          PHASE_WAIT: begin
            if (recheck & !walk_slot_started) begin
              phase_next  = PHASE_READ;
              walked_next = 64'd0;
              count_next  = 7'd0;
            end else if (deciding) begin
              if (go & !done) begin
                phase_next = PHASE_WRITE;
              end else begin
                passed_slots_next[walk_slot_q] = 1'b1;
                slot_next                      = !walk_slot_q;
                phase_next                     = PHASE_READ;
                walked_next                    = 64'd0;
                count_next                     = 7'd0;
              end
            end
          end
          default: begin
            if (done) begin
              passed_slots_next[walk_slot_q] = 1'b1;
              slot_next                      = !walk_slot_q;
              phase_next                     = PHASE_READ;
              walked_next                    = 64'd0;
              count_next                     = 7'd0;
            end
          end
        endcase
        if (recheck & (walk_phase_q == PHASE_READ) & !walk_slot_started) begin
          walked_next = 64'd0;
          count_next  = 7'd0;
        end
      end

      assign next_slot[outcome]         = slot_next;
      assign next_phase[outcome]        = phase_next;
      assign next_walked[outcome]       = walked_next;
      assign next_count[outcome]        = count_next;
      assign next_valid[outcome]        = valid_next;
      assign next_armed[outcome]        = armed_next;
      assign next_write[outcome]        = write_next;
      assign next_drop[outcome]         = drop_next;
      assign next_entry_slot[outcome]   = entry_slot_next;
      assign next_value[outcome]        = value_next;
      assign next_passed_slots[outcome] = passed_slots_next;
      assign outcome_find[outcome]      = find;
    end

    assign walk_find[bank] = |outcome_find;

    // Gate the walker, its read pipeline and its bank
    (* keep *)
    always_ff @(posedge clk) begin
      walker_enable <= map_enable_next;
    end

    rc_clock_gate u_walker_gate (
        .clk      (clk),
        .enable   (walker_enable),
        .test_mode(test_mode),
        .gated_clk(walker_clk)
    );

    // Step the walker
    always_ff @(posedge walker_clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_slot_q    <= 1'b0;
        walk_phase_q   <= PHASE_READ;
        walk_passed_q  <= 64'd0;
        walk_found_q   <= 7'd0;
        entry_valid_q  <= 1'b0;
        entry_armed_q  <= 1'b0;
        entry_write_q  <= 1'b0;
        entry_drop_q   <= 1'b0;
        entry_slot_q   <= 1'b0;
        entry_value_q  <= 8'd0;
      end else begin
        walk_slot_q    <= next_slot[write_go];
        walk_phase_q   <= next_phase[write_go];
        walk_passed_q  <= next_walked[write_go];
        walk_found_q   <= next_count[write_go];
        entry_valid_q  <= next_valid[write_go];
        entry_armed_q  <= next_armed[write_go];
        entry_write_q  <= next_write[write_go];
        entry_drop_q   <= next_drop[write_go];
        entry_slot_q   <= next_entry_slot[write_go];
        entry_value_q  <= next_value[write_go];
      end
    end

    // Mark passed slots on the free-running clock
    // A header's allocation reopens its slot in the handshake cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        passed_q <= 2'b00;
      end else begin
        passed_q <= next_passed_slots[write_go];
      end
    end

    // Form the egress entry of a done add
    // The selector holds the add's first two bitmaps and answers which of
    // them holds the entry's egress switch.
    assign entry_switch       = entry_value[bank][7:2];
    assign write_switch[bank] = entry_switch;

    always_comb begin
      if (write_cover_hit[bank][0]) begin
        entry_middle = context_middle_0;
      end else if (write_cover_hit[bank][1]) begin
        entry_middle = context_middle_1;
      end else begin
        entry_middle = write_middle_2;
      end
      entry_parity      = !(^{entry_middle, context_edge});
      egress_word[bank] = entry_drop[bank] ? 16'd0 : {1'b1, entry_middle, context_edge, 1'b0, entry_parity};
    end

    // Serve the debug window in idle cycles
    assign walk_debug_grant[bank] = map_debug_request & !debug_issued & map_debug_egress
                                  & (map_debug_bank == 2'(bank)) & !walk_issue[bank] & !init_active;

    // Drive the bank
    always_comb begin
      egress_command_valid[bank]   = walk_issue[bank] | walk_debug_grant[bank] | init_active;
      egress_command_write[bank]   = init_active | (walk_issue[bank] ? entry_write[bank] : map_debug_write);
      egress_command_address[bank] = walk_issue[bank] ? entry_value[bank] : map_debug_address;
      egress_command_data[bank]    = walk_issue[bank] ? egress_word[bank] : map_debug_data[15:0];
      if (init_active) begin
        egress_command_address[bank] = init_count[7:0];
        egress_command_data[bank]    = 16'd0;
      end
    end

    rc_sram_egress u_egress (
        .clk            (clk),
        .gated_clk      (walker_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .command_valid  (egress_command_valid[bank]),
        .command_write  (egress_command_write[bank]),
        .next_command   (map_enable_next),
        .next_write     (map_enable_next),
        .command_address(egress_command_address[bank]),
        .command_data   (egress_command_data[bank]),
        .read_data      (egress_read_data[bank])
    );

    // Follow each read to its data
    always_ff @(posedge walker_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_a_valid_q <= 1'b0;
        tag_m_valid_q <= 1'b0;
        tag_b_valid_q <= 1'b0;
      end else begin
        tag_a_valid_q <= (walk_issue[bank] & !entry_write[bank]) | (walk_debug_grant[bank] & !map_debug_write);
        tag_m_valid_q <= tag_a_valid[bank];
        tag_b_valid_q <= tag_m_valid[bank];
      end
    end

    always_ff @(posedge walker_clk) begin
      if (walk_issue[bank]) begin
        tag_a_kind_q <= entry_drop[bank] ? TAG_DROP : TAG_ADD;
      end else begin
        tag_a_kind_q <= TAG_DEBUG;
      end
      tag_a_slot_q   <= entry_slot[bank];
      tag_a_switch_q <= entry_value[bank][7:2];
      tag_m_kind_q   <= tag_a_kind[bank];
      tag_m_slot_q   <= tag_a_slot[bank];
      tag_m_switch_q <= tag_a_switch[bank];
      tag_b_kind_q   <= tag_m_kind[bank];
      tag_b_slot_q   <= tag_m_slot[bank];
      tag_b_switch_q <= tag_m_switch[bank];
      tag_b_edge_q   <= tag_m_slot[bank] ? slot_source[1][9:4] : slot_source[0][9:4];
    end

    // Check the entry that a busy check or a drop read
    assign response_middle    = egress_read_data[bank][14:8];
    assign response_kind_drop = tag_b_kind[bank] == TAG_DROP;

    always_comb begin
      response_parity[bank] = tag_b_valid[bank] & (tag_b_kind[bank] != TAG_DEBUG) & (^egress_read_data[bank]);
      response_busy[bank]   = tag_b_valid[bank] & (tag_b_kind[bank] == TAG_ADD) & egress_read_data[bank][15];
      for (int pass = 0; pass < 3; pass++) begin
        response_match[pass] = (2'(pass) < drop_k) & (response_middle == drop_middle[pass]);
      end
      response_pass[bank] = 2'd3;
      for (int pass = 2; pass >= 0; pass--) begin
        if (response_match[pass]) begin
          response_pass[bank] = 2'(pass);
        end
      end

      // Flag a mismatch from the flat match bits, not the encoded pass
      response_mismatch[bank] = tag_b_valid[bank] & response_kind_drop
                              & (!egress_read_data[bank][15] | (egress_read_data[bank][7:2] != tag_edge)
                                | !(|response_match));
    end

    // Tell the engine when every read of the run slot in this bank is checked
    // A read in the last register stage is checked in the same cycle.
    assign bank_checked[bank] = (walk_slot[bank] == run_slot) & (walk_phase[bank] == PHASE_WAIT)
                              & !(entry_valid[bank] & !entry_write[bank])
                              & !(tag_a_valid[bank] & (tag_a_kind[bank] != TAG_DEBUG))
                              & !(tag_m_valid[bank] & (tag_m_kind[bank] != TAG_DEBUG));

    // Count the accesses this bank still owes before the run slot's reads end
    // The accesses not yet found, the run slot's own when the walker is
    // still on the other slot, and the destinations not yet stored are
    // summed in one step and compared with the deadline. An empty entry
    // register costs a cycle before the first access.
    assign walk_on_run     = walk_slot[bank] == run_slot;
    assign other_total     = walk_on_run ? 7'd0 : run_total;
    assign owed_sum        = 9'(total) + 9'(other_total) + 9'(run_owed) - 9'(walk_found[bank]);
    assign unfound_nonzero = (total != walk_found[bank]) | (other_total != 7'd0);
    assign owed_extra      = entry_armed[bank] | unfound_nonzero;

    always_comb begin
      if (walk_on_run & (walk_phase[bank] == PHASE_WAIT)) begin
        walk_over[bank] = 8'(run_owed) + 8'(entry_armed[bank]) > 8'(READ_DEADLINE);
      end else if (owed_extra) begin
        walk_over[bank] = owed_sum >= 9'(READ_DEADLINE);
      end else begin
        walk_over[bank] = owed_sum > 9'(READ_DEADLINE);
      end
      walk_start_ok[bank] = walk_on_run | (walk_phase[bank] == PHASE_WRITE);
    end
  end

  // Read the source's entry once per request and write it after the decision
  always_comb begin
    ingress_read  = 1'b0;
    ingress_write = 1'b0;
    if (!ingress_phase & ingress_open) begin
      if (slot_kind[ingress_slot] == KIND_ADD) begin
        ingress_read = slot_started[ingress_slot] | !halt_request;
      end else if (slot_kind[ingress_slot] == KIND_DROP) begin
        ingress_read = slot_started[ingress_slot];
      end
    end
    if (ingress_phase & decision & (ingress_slot == run_slot)) begin
      ingress_write = decision_write;
    end
  end

  // Keep the debug port off the ingress banks in a decision cycle
  // The grant leaves out the decision's outcome, so the late status never
  // reaches the address and data selects. A debug access waits one cycle
  // more when the decision writes nothing.
  assign ingress_deciding = ingress_phase & decision & (ingress_slot == run_slot);

  // Take a slot only once between its allocations
  assign ingress_open            = slot_allocated[ingress_slot] & !ingress_passed[ingress_slot];
  assign ingress_source          = slot_source[ingress_slot];
  assign ingress_bank            = ingress_source[1:0] ^ ingress_source[5:4];
  assign ingress_command_address = ingress_source[9:2];

  // Form the ingress entry of a done add
  assign ingress_write_word = (slot_kind[ingress_slot] == KIND_ADD)
                            ? {1'b1, 2'(pass_valid[0]) + 2'(pass_valid[1]) + 2'(pass_valid[2]),
                               pass_valid[0] ? pass_middle[0] : 7'd0,
                               pass_valid[1] ? pass_middle[1] : 7'd0,
                               pass_valid[2] ? pass_middle[2] : 7'd0,
                               1'b0, slot_count[ingress_slot]}
                            : 32'd0;

  // Step the ingress sequencer on the free-running clock
  // A header's allocation reopens its slot in the handshake cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_slot  <= 1'b0;
      ingress_phase <= 1'b0;
      ingress_passed <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_allocate[slot]) begin
          ingress_passed[slot] <= 1'b0;
        end
      end
      if (!ingress_phase) begin
        if (ingress_open & (slot_kind[ingress_slot] == KIND_HEADER_ERROR)) begin
          ingress_passed[ingress_slot] <= 1'b1;
          ingress_slot <= !ingress_slot;
        end else if (ingress_read) begin
          ingress_phase <= 1'b1;
        end
      end else if (recheck & !slot_started[ingress_slot]) begin
        ingress_phase <= 1'b0;
      end else if (decision & (ingress_slot == run_slot)) begin
        ingress_passed[ingress_slot] <= 1'b1;
        ingress_slot  <= !ingress_slot;
        ingress_phase <= 1'b0;
      end
    end
  end

  // Drive the four banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ingress_debug_grant[bank]   = map_debug_request & !debug_issued & !map_debug_egress
                                  & (map_debug_bank == 2'(bank)) & !ingress_read & !ingress_deciding & !init_active;
      ingress_command_valid[bank] = init_active | ingress_debug_grant[bank]
                                  | ((ingress_read | ingress_write) & (ingress_bank == 2'(bank)));
      ingress_command_write[bank] = init_active | (ingress_debug_grant[bank] ? map_debug_write : ingress_write);
      ingress_debug_address[bank] = ingress_debug_grant[bank] ? map_debug_address : ingress_command_address;
      ingress_debug_data[bank]    = ingress_debug_grant[bank] ? map_debug_data : ingress_write_word;
      if (init_active) begin
        ingress_debug_address[bank] = init_count[7:0];
        ingress_debug_data[bank]    = 32'd0;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_ingress
    logic bank_enable;
    logic bank_clk;

    // Gate each ingress bank's port registers
    (* keep *)
    always_ff @(posedge clk) begin
      bank_enable <= map_enable_next;
    end

    rc_clock_gate u_bank_gate (
        .clk      (clk),
        .enable   (bank_enable),
        .test_mode(test_mode),
        .gated_clk(bank_clk)
    );

    rc_sram_ingress u_ingress (
        .clk            (clk),
        .gated_clk      (bank_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .command_valid  (ingress_command_valid[bank]),
        .command_write  (ingress_command_write[bank]),
        .next_command   (map_enable_next),
        .next_write     (map_enable_next),
        .command_address(ingress_debug_address[bank]),
        .command_data   (ingress_debug_data[bank]),
        .read_data      (ingress_read_data[bank])
    );
  end

  // Follow the ingress read to its data
  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_tag_a_valid <= 1'b0;
      ingress_tag_m_valid <= 1'b0;
      ingress_tag_b_valid <= 1'b0;
    end else begin
      ingress_tag_a_valid <= ingress_read | (|ingress_debug_grant & !map_debug_write);
      ingress_tag_m_valid <= ingress_tag_a_valid;
      ingress_tag_b_valid <= ingress_tag_m_valid;
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (ingress_read) begin
      ingress_tag_a_kind <= (slot_kind[ingress_slot] == KIND_DROP) ? TAG_DROP : TAG_ADD;
      ingress_tag_a_bank <= ingress_bank;
    end else begin
      ingress_tag_a_kind <= TAG_DEBUG;
      ingress_tag_a_bank <= map_debug_bank;
    end
    ingress_tag_a_slot <= ingress_slot;
    ingress_tag_m_kind <= ingress_tag_a_kind;
    ingress_tag_m_slot <= ingress_tag_a_slot;
    ingress_tag_m_bank <= ingress_tag_a_bank;
    ingress_tag_b_kind <= ingress_tag_m_kind;
    ingress_tag_b_slot <= ingress_tag_m_slot;
    ingress_tag_b_bank <= ingress_tag_m_bank;
  end

  assign ingress_response     = ingress_read_data[ingress_tag_b_bank];
  assign response_source_busy = ingress_tag_b_valid & (ingress_tag_b_kind == TAG_ADD) & ingress_response[31]
                              & (ingress_tag_b_slot == run_slot);

  // Collect busy, mismatch and parity findings per slot
  // These run on the free-running clock, as an allocation clears them in
  // the handshake cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_busy      <= 2'b00;
      destination_busy <= 2'b00;
      parity_error     <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_allocate[slot] | (recheck & !slot_started[slot])) begin
          source_busy[slot]      <= 1'b0;
          destination_busy[slot] <= 1'b0;
          parity_error[slot]     <= 1'b0;
        end else begin
          if (ingress_tag_b_valid & (ingress_tag_b_kind == TAG_ADD) & (ingress_tag_b_slot == 1'(slot))
              & ingress_response[31]) begin
            source_busy[slot] <= 1'b1;
          end
          for (int bank = 0; bank < 4; bank++) begin
            if (tag_b_slot[bank] == 1'(slot)) begin
              if (response_busy[bank] | response_mismatch[bank]) begin
                destination_busy[slot] <= 1'b1;
              end
              if (response_parity[bank]) begin
                parity_error[slot] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Report the run slot's findings, including reads landing this cycle
  always_comb begin
    check_source_busy      = source_busy[run_slot] | response_source_busy;
    check_entry_conflict = destination_busy[run_slot];
    check_parity_error     = parity_error[run_slot];
    for (int bank = 0; bank < 4; bank++) begin
      if (tag_b_slot[bank] == run_slot) begin
        check_entry_conflict = check_entry_conflict | response_busy[bank] | response_mismatch[bank];
        check_parity_error     = check_parity_error | response_parity[bank];
      end
    end
  end

  // Capture the connection that a drop removes
  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_context_valid <= 1'b0;
      drop_connected     <= 1'b0;
      drop_k             <= 2'd0;
    end else if (decision) begin
      drop_context_valid <= 1'b0;
    end else if (ingress_tag_b_valid & (ingress_tag_b_kind == TAG_DROP)) begin
      drop_context_valid <= 1'b1;
      drop_connected     <= ingress_response[31];
      drop_k             <= ingress_response[31] ? ingress_response[30:29] : 2'd0;
    end
  end

  always_ff @(posedge context_clk) begin
    if (ingress_tag_b_valid & (ingress_tag_b_kind == TAG_DROP)) begin
      drop_middle[0] <= ingress_response[28:22];
      drop_middle[1] <= ingress_response[21:15];
      drop_middle[2] <= ingress_response[14:8];
      drop_count     <= ingress_response[6:0];
    end
  end

  // Send the drop's egress entries to the selector, which rebuilds its bitmaps
  for (genvar bank = 0; bank < 4; bank++) begin : g_rebuild
    assign drop_found[bank]  = tag_b_valid[bank] & (tag_b_kind[bank] == TAG_DROP) & !response_mismatch[bank];
    assign drop_pass[bank]   = response_pass[bank];
    assign drop_switch[bank] = tag_b_switch[bank];
  end

  // Forecast a drop read reaching the rebuild
  // The forecast leaves out the mismatch check of the read data.
  always_comb begin
    drop_accumulate_next = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      drop_accumulate_next = drop_accumulate_next | (tag_m_valid[bank] & (tag_m_kind[bank] == TAG_DROP));
    end
  end

  // Let the drop decide once every read is checked
  assign ingress_checked    = (ingress_slot == run_slot) & ingress_phase
                            & !(ingress_tag_a_valid & (ingress_tag_a_kind != TAG_DEBUG))
                            & !(ingress_tag_m_valid & (ingress_tag_m_kind != TAG_DEBUG));
  assign run_reads_checked  = (&bank_checked) & ingress_checked;
  assign drop_ready         = drop_context_valid & (&bank_checked);
  assign drop_count_differs = drop_count != slot_count[run_slot];

  assign run_edge = run_slot ? slot_source[1][9:4] : slot_source[0][9:4];

  // Hold a done add's picks while its egress entries are written
  rc_clock_gate u_write_context_gate (
      .clk      (clk),
      .enable   (context_load),
      .test_mode(test_mode),
      .gated_clk(write_context_clk)
  );

  always_ff @(posedge write_context_clk) begin
    context_middle_0 <= pass_middle[0];
    context_middle_1 <= pass_middle[1];
    context_edge     <= run_edge;
  end

  always_ff @(posedge context_clk) begin
    if (decision & decision_write) begin
      context_middle_2 <= pass_middle[2];
    end
  end

  // Let an add start only when each bank finishes its reads in time
  // Destinations of beats not yet stored count against every bank.
  assign run_owed     = slot_owed[run_slot];
  assign add_start_ok = (&walk_start_ok) & !(|walk_over);

  // Release a slot when every walker has passed it
  assign maps_done[0] = (&passed[0]) & ingress_passed[0];
  assign maps_done[1] = (&passed[1]) & ingress_passed[1];

  // Report idle when no map access is owed or in flight
  always_comb begin
    map_idle = !(|tag_a_valid) & !(|tag_m_valid) & !(|tag_b_valid) & !ingress_tag_a_valid & !ingress_tag_m_valid
             & !ingress_tag_b_valid & !(|entry_armed) & !init_active;
    for (int bank = 0; bank < 4; bank++) begin
      if (walk_phase[bank] == PHASE_WRITE) begin
        map_idle = 1'b0;
      end
    end
  end

  // Answer a debug access
  // A write ends when it is issued, a read when its data is registered.
  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_issued <= 1'b0;
    end else if (map_debug_done) begin
      debug_issued <= 1'b0;
    end else if ((|walk_debug_grant) | (|ingress_debug_grant)) begin
      debug_issued <= 1'b1;
    end
  end

  always_comb begin
    map_debug_done  = debug_issued & map_debug_write;
    map_debug_rdata = 32'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (tag_b_valid[bank] & (tag_b_kind[bank] == TAG_DEBUG)) begin
        map_debug_done  = 1'b1;
        map_debug_rdata = {16'd0, egress_read_data[bank]};
      end
    end
    if (ingress_tag_b_valid & (ingress_tag_b_kind == TAG_DEBUG)) begin
      map_debug_done  = 1'b1;
      map_debug_rdata = ingress_response;
    end
  end

endmodule
