// Request intake and buffer

module rc_intake
  import rc_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  core_ready,
    input  logic                  req_valid,
    output logic                  req_ready,
    input  logic                  req_last,
    input  logic [63:0]           req_data,
    input  logic [1:0]            engine_finish,
    input  logic [1:0]            maps_done,
    output logic                  arriving,
    output logic                  fill_slot,
    output logic [1:0]            slot_allocate,
    output logic [1:0]            slot_allocated,
    output logic [1:0]            slot_finished,
    output logic [1:0]            slot_received,
    output logic [1:0]            slot_stored,
    output logic [1:0][1:0]       slot_kind,
    output logic [1:0]            slot_drop_opcode,
    output logic [1:0]            slot_format_error,
    output logic [1:0][9:0]       slot_source,
    output logic [1:0][6:0]       slot_count,
    output logic [1:0][15:0]      slot_tag,
    output logic [1:0][4:0]       slot_flags,
    output logic [1:0][63:0]      slot_uncovered,
    output logic [1:0][63:0][3:0] slot_bank_hits,
    output logic [1:0][6:0]       slot_owed,
    output logic [1:0][3:0][6:0]  slot_bank_total,
    output logic [1:0][63:0][7:0] slot_addresses
);

  logic                  gated_clk;
  logic                  beat_clk;
  logic                  handshake;
  logic                  receiving;
  logic [3:0]            beat_count;
  logic                  ready_next;
  logic [1:0]            slot_release;

  logic                  beat_valid;
  logic                  beat_last;
  logic                  beat_slot;
  logic [3:0]            beat_index;
  logic [59:0]           beat_data;
  logic [6:0]            fill_remaining;
  logic [6:0]            fill_taken;
  logic [5:0][3:0]       fill_bank_hit;
  logic [5:0][3:0]       beat_bank_hit;

  logic [1:0]            opcode;
  logic [6:0]            count;
  logic                  count_legal;
  logic [1:0]            kind;
  logic [9:0]            last_destination;
  logic                  have_previous;
  logic [5:0][9:0]       destination;
  logic [5:0]            position_valid;
  logic [5:0]            ascending;
  logic [5:0][5:0]       destination_switch;
  logic [9:0]            previous_destination;
  logic [6:0]            beat_remaining;
  logic [6:0]            remaining_next;
  logic [6:0]            taken;
  logic                  beat_error;
  logic [63:0]           beat_uncovered;
  logic [3:0][2:0]       beat_bank_count;
  logic [9:0]            beat_last_destination;

  assign handshake = req_valid & req_ready;
  assign arriving  = handshake & req_last & receiving;

  // Take destination beats into the input register
  // A header is decoded at the port and stored at once, so a request of two
  // beats can start in the cycle its last beat arrives.
  rc_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (beat_valid),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= handshake & receiving;
    end
  end

  // Keep the same-cycle enable
  // The beat register follows the request handshake, so a beat is stored in
  // the cycle it arrives.
  rc_clock_gate u_beat_gate (
      .clk      (clk),
      .enable   (handshake & receiving),
      .test_mode(test_mode),
      .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last      <= req_last;
    beat_slot      <= fill_slot;
    beat_index     <= beat_count;
    beat_data      <= req_data[59:0];
    beat_remaining <= fill_remaining;
    beat_bank_hit  <= fill_bank_hit;
  end

  // Mark each position's egress-map bank at the port
  // The bank totals then add one-hot bits in the beat cycle.
  for (genvar position = 0; position < 6; position++) begin : g_fill_bank
    logic [9:0] value;

    assign value = req_data[10 * position +: 10];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign fill_bank_hit[position][bank] = (7'(position) < fill_remaining)
                                           & ((value[1:0] ^ value[5:4]) == 2'(bank));
    end
  end

  // Count the destinations still owed by the request being received
  // This runs at the port, so the beat register gets the count of its own
  // request without a slot select.
  assign fill_taken = (fill_remaining > 7'd6) ? 7'd6 : fill_remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_remaining <= 7'd0;
    end else if (handshake) begin
      if (!receiving) begin
        fill_remaining <= (kind == KIND_HEADER_ERROR) ? 7'd0 : count;
      end else begin
        fill_remaining <= fill_remaining - fill_taken;
      end
    end
  end

  // Follow the request boundaries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving  <= 1'b0;
      fill_slot  <= 1'b0;
      beat_count <= 4'd0;
      req_ready  <= 1'b0;
    end else begin
      req_ready <= ready_next;
      if (handshake) begin
        receiving <= !req_last;
        if (req_last) begin
          fill_slot <= !fill_slot;
        end
        if (!receiving) begin
          beat_count <= 4'd1;
        end else if (beat_count != 4'd15) begin
          beat_count <= beat_count + 4'd1;
        end
      end
    end
  end

  // Accept a header only into a free slot
  always_comb begin
    if (!core_ready) begin
      ready_next = 1'b0;
    end else if (handshake) begin
      ready_next = req_last ? !slot_allocated[!fill_slot] : 1'b1;
    end else begin
      ready_next = receiving | !slot_allocated[fill_slot];
    end
  end

  // Allocate and release slots
  // A slot is released once the engine has sent its result and the map
  // manager has finished every map access of the request.
  assign slot_release = slot_allocated & slot_finished & maps_done;

  always_comb begin
    slot_allocate = 2'b00;
    if (handshake & !receiving) begin
      slot_allocate[fill_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_allocated <= 2'b00;
      slot_received  <= 2'b00;
      slot_finished  <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_allocate[slot]) begin
          slot_allocated[slot] <= 1'b1;
          slot_received[slot]  <= req_last;
          slot_finished[slot]  <= 1'b0;
        end else begin
          if (slot_release[slot]) begin
            slot_allocated[slot] <= 1'b0;
          end
          if (handshake & req_last & (fill_slot == 1'(slot))) begin
            slot_received[slot] <= 1'b1;
          end
          if (engine_finish[slot]) begin
            slot_finished[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Decode the header at the port
  assign opcode      = req_data[63:62];
  assign count       = req_data[56:50];
  assign count_legal = (count != 7'd0) & (count <= 7'd64);

  always_comb begin
    if ((opcode == 2'b01) & count_legal) begin
      kind = KIND_ADD;
    end else if ((opcode == 2'b10) & count_legal) begin
      kind = KIND_DROP;
    end else begin
      kind = KIND_HEADER_ERROR;
    end
  end

  // Check and decode a destination beat
  // Positions past the request's count are ignored. A beat after the
  // count is used up, or a last beat that leaves destinations missing,
  // is a format error.
  assign taken          = (beat_remaining > 7'd6) ? 7'd6 : beat_remaining;
  assign remaining_next = beat_remaining - taken;

  // Hold the last destination of the request being received
  // Beats of one request arrive in a row, so one register serves both
  // slots. A header clears it even when the previous request's last beat
  // is stored in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous <= 1'b0;
    end else if (handshake & !receiving) begin
      have_previous <= 1'b0;
    end else if (beat_valid) begin
      have_previous <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      last_destination <= beat_last_destination;
    end
  end

  assign previous_destination = last_destination;

  for (genvar position = 0; position < 6; position++) begin : g_position
    logic [9:0] value;

    assign value                       = beat_data[10 * position +: 10];
    assign destination[position]       = value;
    assign destination_switch[position] = value[9:4];
    assign position_valid[position]    = 7'(position) < beat_remaining;

    if (position == 0) begin : g_first
      assign ascending[position] = !have_previous | (value > previous_destination);
    end else begin : g_later
      assign ascending[position] = value > beat_data[10 * (position - 1) +: 10];
    end
  end

  // Collect the beat's egress switches, bank counts and last destination
  always_comb begin
    beat_uncovered        = 64'd0;
    for (int bank = 0; bank < 4; bank++) begin
      beat_bank_count[bank] = 3'd0;
      for (int position = 0; position < 6; position++) begin
        beat_bank_count[bank] = beat_bank_count[bank] + 3'(beat_bank_hit[position][bank]);
      end
    end
    beat_last_destination = previous_destination;
    for (int position = 0; position < 6; position++) begin
      if (position_valid[position]) begin
        beat_uncovered = beat_uncovered | (64'd1 << destination_switch[position]);
        beat_last_destination = destination[position];
      end
    end
  end

  assign beat_error = (beat_remaining == 7'd0) | (beat_last & (remaining_next != 7'd0)) | |(position_valid & ~ascending);

  // Store each slot behind gates that open only on its own loads
  // The header loads on allocation, the running checks on every beat of the
  // slot, and each group of six destinations on its own beat.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                  header_clk;
    logic                  progress_clk;
    logic                  beat_here;
    logic [10:0]           group_clk;
    logic [1:0]            kind_held;
    logic                  drop_opcode_held;
    logic [4:0]            flags_held;
    logic [6:0]            count_held;
    logic [9:0]            source_held;
    logic [15:0]           tag_held;
    logic                  stored_held;
    logic                  format_error_held;
    logic [63:0]           uncovered_held;
    logic [10:0]           group_valid_held;
    logic [6:0]            owed_held;
    logic [3:0][6:0]       bank_total_held;
    logic [63:0][7:0]      addresses_held;
    logic [63:0][3:0]      bank_hits_held;

    assign beat_here = beat_valid & (beat_slot == 1'(slot));

    // Hold the header
    // Its gate keeps the same-cycle enable from the request handshake, so the
    // header is stored in the cycle it arrives.
    rc_clock_gate u_header_gate (
        .clk      (clk),
        .enable   (slot_allocate[slot]),
        .test_mode(test_mode),
        .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      kind_held        <= kind;
      drop_opcode_held <= opcode == 2'b10;
      flags_held       <= req_data[61:57];
      count_held       <= count;
      source_held      <= req_data[49:40];
      tag_held         <= req_data[15:0];
    end

    // Follow the destination beats
    // Its gate keeps the same-cycle enable, as the header's handshake loads
    // the first values of these registers.
    rc_clock_gate u_progress_gate (
        .clk      (clk),
        .enable   (slot_allocate[slot] | beat_here),
        .test_mode(test_mode),
        .gated_clk(progress_clk)
    );

    // Mark a request whose beats are all stored
    // A request of one beat has nothing to store.
    always_ff @(posedge progress_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_held <= 1'b0;
      end else if (slot_allocate[slot]) begin
        stored_held <= req_last;
      end else if (beat_last) begin
        stored_held <= 1'b1;
      end
    end

    always_ff @(posedge progress_clk) begin
      if (slot_allocate[slot]) begin
        format_error_held  <= (kind == KIND_HEADER_ERROR) | req_last;
        uncovered_held     <= 64'd0;
        bank_total_held    <= '0;
        group_valid_held   <= 11'd0;
        owed_held          <= req_last ? 7'd0 : count;
      end else begin
        format_error_held     <= format_error_held | beat_error;
        uncovered_held        <= uncovered_held | beat_uncovered;
        owed_held             <= beat_last ? 7'd0 : owed_held - taken;
        for (int bank = 0; bank < 4; bank++) begin
          bank_total_held[bank] <= bank_total_held[bank] + 7'(beat_bank_count[bank]);
        end
        for (int group = 0; group < 11; group++) begin
          if (beat_index == 4'(group + 1)) begin
            group_valid_held[group] <= 1'b1;
          end
        end
      end
    end

    // Store six destinations per beat
    // Each keeps its word address and a one-hot mark of its egress-map
    // bank, zero past the request's count, so the walkers find their
    // entries without decoding. A group not yet stored counts as empty.
    for (genvar beat = 0; beat < 11; beat++) begin : g_beat
      localparam int WIDTH = (beat == 10) ? 4 : 6;

      logic [WIDTH-1:0][7:0] group_held;
      logic [WIDTH-1:0][3:0] group_bank_held;
      logic                  group_enable;

      // Register the group's enable from the beat handshake
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_enable <= 1'b0;
        end else begin
          group_enable <= handshake & receiving & (fill_slot == 1'(slot)) & (beat_count == 4'(beat + 1));
        end
      end

      rc_clock_gate u_group_gate (
          .clk      (clk),
          .enable   (group_enable),
          .test_mode(test_mode),
          .gated_clk(group_clk[beat])
      );

      always_ff @(posedge group_clk[beat]) begin
        for (int position = 0; position < WIDTH; position++) begin
          group_held[position]      <= destination[position][9:2];
          group_bank_held[position] <= beat_bank_hit[position];
        end
      end

      for (genvar position = 0; position < WIDTH; position++) begin : g_position
        assign addresses_held[beat * 6 + position] = group_held[position];
        assign bank_hits_held[beat * 6 + position] = group_valid_held[beat] ? group_bank_held[position] : 4'd0;
      end
    end

    assign slot_kind[slot]         = kind_held;
    assign slot_drop_opcode[slot]  = drop_opcode_held;
    assign slot_flags[slot]        = flags_held;
    assign slot_count[slot]        = count_held;
    assign slot_source[slot]       = source_held;
    assign slot_tag[slot]          = tag_held;
    assign slot_stored[slot]       = stored_held;
    assign slot_format_error[slot] = format_error_held;
    assign slot_uncovered[slot]    = uncovered_held;
    assign slot_owed[slot]         = owed_held;
    assign slot_bank_total[slot]   = bank_total_held;
    assign slot_addresses[slot]    = addresses_held;
    assign slot_bank_hits[slot]    = bank_hits_held;
  end

endmodule
