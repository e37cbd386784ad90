// Intersection lane

module rc_lane
  import rc_pkg::*;
#(
    parameter int LANES = 8,
    parameter int LANE  = 0
) (
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  test_mode,
    input  logic                                  scan_en,
    input  logic [8/LANES-1:0]                    command_valid,
    input  logic [8/LANES-1:0]                    command_write,
    input  logic [8/LANES-1:0][5:0]               command_address,
    input  logic [8/LANES-1:0][1:0]               command_data_select,
    input  logic [8/LANES-1:0][1:0]               command_mask_select,
    input  logic [8/LANES-1:0]                    next_command,
    input  logic [8/LANES-1:0]                    next_write,
    input  logic                                  command_pass_read,
    input  logic                                  command_pass_first,
    input  logic                                  command_free_input,
    input  logic [$clog2(128/LANES)-1:0]          command_slot,
    input  logic [63:0]                           uncovered,
    input  logic [63:0]                           cover_bus,
    input  logic [63:0]                           debug_data,
    input  logic [2:0]                            debug_bank,
    input  logic [63:0]                           debug_chain_in,
    input  logic [2:0]                            pick_valid,
    input  logic [2:0][6:0]                       pick_middle,
    input  logic [1:0]                            source_quarter,
    output logic [6:0]                            count,
    output logic [63:0]                           cover_bits,
    output logic [63:0]                           debug_chain_out
);

  localparam int BANKS_PER_LANE   = 8 / LANES;
  localparam int MIDDLES_PER_LANE = 128 / LANES;
  localparam int SLOT_BITS        = $clog2(MIDDLES_PER_LANE);

  logic                                 gated_clk;
  logic                                 uncovered_clk;
  logic                                 count_clk;
  logic                                 free_input_clk;
  logic                                 clock_enable;
  logic                                 clock_enable_next;
  logic                                 read_0;
  logic                                 pass_0;
  logic                                 pass_1;
  logic                                 pass_2;
  logic                                 first_0;
  logic                                 first_1;
  logic                                 free_input_0;
  logic                                 free_input_1;
  logic                                 free_input_2;
  logic [SLOT_BITS-1:0]                 slot_0;
  logic [SLOT_BITS-1:0]                 slot_1;
  logic [BANKS_PER_LANE-1:0][63:0]      bank_data;
  logic [BANKS_PER_LANE-1:0][63:0]      bank_mask;
  logic [BANKS_PER_LANE-1:0][63:0]      read_data;
  logic [BANKS_PER_LANE-1:0][63:0]      free_input_mask;
  logic [BANKS_PER_LANE-1:0][15:0]      quarter;
  logic [MIDDLES_PER_LANE-1:0]          free_input_now;
  logic [MIDDLES_PER_LANE-1:0]          free_input_held;
  logic [MIDDLES_PER_LANE-1:0]          free_input_bits;
  logic                                 eligible_next;
  logic                                 eligible;
  logic [63:0]                          lane_uncovered;
  logic [63:0]                          selected_word;
  logic [63:0]                          cover_next;

  // Run the lane clock only around its own accesses and counts
  // The enable is registered from the next cycle's commands and stages. A
  // pass read and a free-input read are reads, so read_0 covers their first
  // stages. The engine's command forecast may open the gate in a cycle
  // without a command, in which every register behind it keeps its value.
  // The enable flop has no reset, as the forecast is high while the core is
  // held in reset for the SRAM initialization that follows it.
  assign clock_enable_next = (|next_command) | (|command_valid) | read_0 | pass_1 | free_input_1;

  always_ff @(posedge clk) begin
    clock_enable <= clock_enable_next;
  end

  rc_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (clock_enable),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
  );

  // Track accesses and count stages
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_0       <= 1'b0;
      pass_0       <= 1'b0;
      pass_1       <= 1'b0;
      pass_2       <= 1'b0;
      first_0      <= 1'b0;
      first_1      <= 1'b0;
      free_input_0 <= 1'b0;
      free_input_1 <= 1'b0;
      free_input_2 <= 1'b0;
    end else begin
      read_0       <= |(command_valid & ~command_write);
      pass_0       <= command_pass_read;
      pass_1       <= pass_0;
      pass_2       <= pass_1;
      first_0      <= command_pass_read & command_pass_first;
      first_1      <= first_0;
      free_input_0 <= command_free_input;
      free_input_1 <= free_input_0;
      free_input_2 <= free_input_1;
    end
  end

  // Carry the slot of each pass read
  always_ff @(posedge gated_clk) begin
    if (command_pass_read) begin
      slot_0 <= command_slot;
    end
    if (pass_0) begin
      slot_1 <= slot_0;
    end
  end

  // Build write data and masks for each bank
  // The free-input mask has one bit for each pick in this bank.
  for (genvar bank = 0; bank < BANKS_PER_LANE; bank++) begin : g_write
    logic [63:0] mask;

    always_comb begin
      mask = 64'd0;
      for (int pick = 0; pick < 3; pick++) begin
        if (pick_valid[pick] & (pick_middle[pick] % 8 == 7'(LANE + LANES * bank))) begin
          mask = mask | (64'd1 << {source_quarter, 4'(pick_middle[pick] / 8)});
        end
      end
    end

    assign free_input_mask[bank] = mask;

    always_comb begin
      case (command_data_select[bank])
        DATA_ZEROS: bank_data[bank] = 64'd0;
        DATA_ONES:  bank_data[bank] = {64{1'b1}};
        DATA_COPY:  bank_data[bank] = read_data[bank];
        default:    bank_data[bank] = debug_data;
      endcase
      case (command_mask_select[bank])
        MASK_COVER:      bank_mask[bank] = cover_bus;
        MASK_FREE_INPUT: bank_mask[bank] = free_input_mask[bank];
        default:         bank_mask[bank] = {64{1'b1}};
      endcase
    end
  end

  // Availability banks
  rc_sram_avail u_bank (
      .clk            (clk),
      .gated_clk      (gated_clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .command_valid  (command_valid[0]),
      .command_write  (command_write[0]),
      .next_command   (next_command[0]),
      .next_write     (next_write[0]),
      .command_address(command_address[0]),
      .command_data   (bank_data[0]),
      .command_mask   (bank_mask[0]),
      .read_data      (read_data[0])
  );

  if (BANKS_PER_LANE == 2) begin : g_upper
    rc_sram_avail u_bank (
        .clk            (clk),
        .gated_clk      (gated_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .command_valid  (command_valid[1]),
        .command_write  (command_write[1]),
        .next_command   (next_command[1]),
        .next_write     (next_write[1]),
        .command_address(command_address[1]),
        .command_data   (bank_data[1]),
        .command_mask   (bank_mask[1]),
        .read_data      (read_data[1])
    );

    logic bank_2;

    // Alternate banks from slot to slot
    always_ff @(posedge gated_clk) begin
      if (pass_1) begin
        bank_2 <= slot_1[0];
      end
    end

    assign selected_word = bank_2 ? read_data[1] : read_data[0];
  end else begin : g_single
    assign selected_word = read_data[0];
  end

  // Arrange the source's free-input bits by slot
  // Slot i of this lane is middle LANES * i + LANE, which sits in bank
  // i mod BANKS_PER_LANE at bit i / BANKS_PER_LANE of its quarter.
  for (genvar bank = 0; bank < BANKS_PER_LANE; bank++) begin : g_quarter
    logic [63:0] word;

    assign word          = read_data[bank];
    assign quarter[bank] = word[16 * source_quarter +: 16];
  end

  for (genvar slot = 0; slot < MIDDLES_PER_LANE; slot++) begin : g_free_input
    assign free_input_now[slot] = quarter[slot % BANKS_PER_LANE][slot / BANKS_PER_LANE];
  end

  // Hold the free-input bits for the whole add
  rc_clock_gate u_free_input_gate (
      .clk      (clk),
      .enable   (free_input_2),
      .test_mode(test_mode),
      .gated_clk(free_input_clk)
  );

  always_ff @(posedge free_input_clk) begin
    free_input_held <= free_input_now;
  end

  // Take slot 0's bit straight from the read register
  // The first pass read follows the free-input read by one cycle, so its
  // bit is needed before the held copy is loaded.
  assign free_input_bits = free_input_2 ? free_input_now : free_input_held;

  rc_eligibility #(
      .LANES(LANES)
  ) u_eligibility (
      .free_input(free_input_bits),
      .slot      (slot_1),
      .eligible  (eligible_next)
  );

  // Register eligibility
  always_ff @(posedge gated_clk) begin
    if (pass_1) begin
      eligible <= eligible_next;
    end
  end

  // Copy the uncovered set at the start of each pass
  rc_clock_gate u_uncovered_gate (
      .clk      (clk),
      .enable   (first_1),
      .test_mode(test_mode),
      .gated_clk(uncovered_clk)
  );

  always_ff @(posedge uncovered_clk) begin
    lane_uncovered <= uncovered;
  end

  // Intersect and count
  assign cover_next = selected_word & lane_uncovered & {64{eligible}};

  rc_clock_gate u_count_gate (
      .clk      (clk),
      .enable   (pass_2),
      .test_mode(test_mode),
      .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    cover_bits <= cover_next;
  end

  rc_popcount u_popcount (
      .clk  (count_clk),
      .bits (cover_next),
      .count(count)
  );

  // Add the addressed bank's word to the debug read chain
  // Each lane passes the chain on to the next, so one 64-bit bus leaves
  // the lanes in place of every bank's read data.
  always_comb begin
    debug_chain_out = debug_chain_in;
    for (int bank = 0; bank < BANKS_PER_LANE; bank++) begin
      if (debug_bank == 3'(LANE + LANES * bank)) begin
        debug_chain_out = debug_chain_out | read_data[bank];
      end
    end
  end

endmodule
