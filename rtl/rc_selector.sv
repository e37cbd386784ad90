// Cover selector

module rc_selector #(
    parameter int LANES = 8
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                test_mode,
    input  logic [LANES-1:0][6:0]               lane_count,
    input  logic [LANES-1:0][63:0]              lane_cover,
    input  logic                                group_load,
    input  logic                                group_load_next,
    input  logic [1:0]                          group_pass,
    input  logic [$clog2(128/LANES)-1:0]        group_slot,
    input  logic                                group_last,
    input  logic                                add_clear,
    input  logic                                uncovered_load,
    input  logic [63:0]                         uncovered_in,
    input  logic                                drop_clear,
    input  logic                                start_next,
    input  logic [3:0]                          drop_found,
    input  logic [3:0][1:0]                     drop_pass,
    input  logic [3:0][5:0]                     drop_switch,
    input  logic                                drop_accumulate_next,
    input  logic                                context_load_next,
    input  logic [3:0][5:0]                     write_switch,
    input  logic [1:0]                          cover_select,
    input  logic [1:0]                          bitmap_pick,
    output logic [63:0]                         uncovered,
    output logic                                uncovered_left,
    output logic [2:0]                          pass_valid,
    output logic [2:0][6:0]                     pass_middle,
    output logic [3:0][1:0]                     write_cover_hit,
    output logic [63:0]                         result_bitmap,
    output logic [63:0]                         cover_bus
);

  localparam int SLOT_BITS = $clog2(128 / LANES);
  localparam int LANE_BITS = $clog2(LANES);

  logic                         gated_clk;
  logic                         input_clk;
  logic                         uncovered_clk;
  logic                         context_clk;
  logic [2:0]                   pass_clk;
  logic [2:0][63:0]             pass_cover;
  logic [2:0][63:0]             drop_cover_set;
  logic [1:0][63:0]             context_cover;
  logic                         clock_enable;
  logic                         uncovered_enable;
  logic [2:0]                   pass_enable;
  logic                         context_enable;
  logic                         group_valid;
  logic [1:0]                   pass;
  logic [SLOT_BITS-1:0]         slot;
  logic                         last;
  logic [LANES-1:0][6:0]        held_count;
  logic [LANES-1:0][63:0]       held_cover;
  logic [6:0]                   best_count;
  logic [LANES-1:0]             beats_best;
  logic [LANES-1:0]             winner;
  logic                         found;
  logic                         compare;
  logic                         uncovered_nonzero;
  logic [63:0]                  winner_cover;
  logic [6:0]                   winner_count;
  logic [LANE_BITS-1:0]         winner_lane;
  logic [63:0]                  pass_best_cover;
  logic [63:0]                  final_cover;

  // Open the clock for groups, loads and drop accumulation
  // The enables are registered from the next cycle's strobes, and the input
  // gate takes the engine's registered group strobe itself. An idle engine
  // with a request held stands for a start, a pass gate opens for each group
  // of its pass, and the drop forecast counts a drop read before its
  // mismatch check. A register behind these gates keeps its value in a cycle
  // opened by these alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable     <= 1'b0;
      uncovered_enable <= 1'b0;
      pass_enable      <= 3'd0;
    end else begin
      clock_enable     <= group_load_next | group_load | start_next | add_clear | drop_accumulate_next
                        | uncovered_load | (compare & last);
      uncovered_enable <= add_clear | (group_load & group_last & uncovered_left);
      for (int index = 0; index < 3; index++) begin
        pass_enable[index] <= (group_load & (group_pass == 2'(index))) | start_next | drop_accumulate_next;
      end
    end
  end

  rc_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (clock_enable),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
  );

  // Register one group of lane results
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_load;
    end
  end

  rc_clock_gate u_input_gate (
      .clk      (clk),
      .enable   (group_load),
      .test_mode(test_mode),
      .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    held_count <= lane_count;
    held_cover <= lane_cover;
    pass       <= group_pass;
    slot       <= group_slot;
    last       <= group_last;
  end

  // Compare every lane with the running best and with every other lane
  // A lane wins when it beats the best and every lower lane, and no higher
  // lane beats it, so ties go to the lowest middle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    logic [LANES-1:0] beats_other;

    assign beats_best[lane] = held_count[lane] > best_count;

    // Compare with the lower lanes strictly and with the higher ones loosely
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other < lane) begin : g_lower
        assign beats_other[other] = held_count[lane] > held_count[other];
      end else if (other > lane) begin : g_higher
        assign beats_other[other] = held_count[lane] >= held_count[other];
      end else begin : g_self
        assign beats_other[other] = 1'b1;
      end
    end

    assign winner[lane] = beats_best[lane] & (&beats_other);
  end

  // Skip groups of a pass that starts with nothing uncovered
  assign compare = group_valid & uncovered_nonzero;
  assign found   = compare & (|winner);

  // Select the winner's cover, count and lane
  always_comb begin
    winner_cover = 64'd0;
    winner_count = 7'd0;
    winner_lane  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (winner[lane]) begin
        winner_cover = winner_cover | held_cover[lane];
        winner_count = winner_count | held_count[lane];
        winner_lane  = winner_lane | LANE_BITS'(lane);
      end
    end
  end

  // Close the pass with the best cover so far
  assign pass_best_cover = pass_valid[pass] ? pass_cover[pass] : 64'd0;
  assign final_cover     = found ? winner_cover : pass_best_cover;

  // Update the running best and the picks
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_count <= 7'd0;
      pass_valid <= 3'd0;
    end else if (add_clear) begin
      best_count <= 7'd0;
      pass_valid <= 3'd0;
    end else if (compare) begin
      if (last) begin
        best_count <= 7'd0;
      end else if (found) begin
        best_count <= winner_count;
      end
      if (found) begin
        pass_valid[pass] <= 1'b1;
      end
    end
  end

  // Rebuild the drop's bitmaps from the walkers' entries
  // Each walker names the pass and egress switch of an entry it read, so
  // the decode sits in the bit slices and no 64-bit set crosses the die.
  for (genvar index = 0; index < 3; index++) begin : g_drop_pass
    logic [63:0] set;

    always_comb begin
      set = 64'd0;
      for (int bank = 0; bank < 4; bank++) begin
        if (drop_found[bank] & (drop_pass[bank] == 2'(index))) begin
          set = set | (64'd1 << drop_switch[bank]);
        end
      end
    end

    assign drop_cover_set[index] = set;
  end

  // Load each pass's bitmap behind its own gate
  for (genvar index = 0; index < 3; index++) begin : g_pass
    logic [63:0] cover_held;

    rc_clock_gate u_pass_gate (
        .clk      (clk),
        .enable   (pass_enable[index]),
        .test_mode(test_mode),
        .gated_clk(pass_clk[index])
    );

    always_ff @(posedge pass_clk[index]) begin
      if (found & (pass == 2'(index))) begin
        cover_held <= winner_cover;
      end else if (drop_clear) begin
        cover_held <= 64'd0;
      end else begin
        cover_held <= cover_held | drop_cover_set[index];
      end
    end

    assign pass_cover[index] = cover_held;

    logic [6:0] middle_held;

    always_ff @(posedge gated_clk) begin
      if (found & (pass == 2'(index))) begin
        middle_held <= {slot, winner_lane};
      end
    end

    assign pass_middle[index] = middle_held;
  end

  // Remove the pass's cover from the uncovered set
  rc_clock_gate u_uncovered_gate (
      .clk      (clk),
      .enable   (uncovered_enable),
      .test_mode(test_mode),
      .gated_clk(uncovered_clk)
  );

  always_ff @(posedge uncovered_clk or negedge rst_n) begin
    if (!rst_n) begin
      uncovered <= 64'd0;
    end else if (uncovered_load) begin
      uncovered <= uncovered_in;
    end else begin
      uncovered <= uncovered & ~final_cover;
    end
  end

  // Reduce the uncovered set for the add's decision and the read forecast
  assign uncovered_left = |uncovered;

  // Flag an empty uncovered set one cycle later
  // The flag always equals the set's OR one cycle before, as the selector
  // clock runs in the cycle after every change of the set.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      uncovered_nonzero <= 1'b0;
    end else begin
      uncovered_nonzero <= uncovered_left;
    end
  end

  // Drive the write mask bus and the result bitmap
  assign cover_bus     = pass_cover[cover_select];
  assign result_bitmap = pass_cover[bitmap_pick];

  // Hold a done add's first two bitmaps while its egress entries are written
  // The next request may reuse the pass bitmaps before the walkers finish.
  // The engine's load forecast is registered again here, beside the gate.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_enable <= 1'b0;
    end else begin
      context_enable <= context_load_next;
    end
  end

  rc_clock_gate u_context_gate (
      .clk      (clk),
      .enable   (context_enable),
      .test_mode(test_mode),
      .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_cover[0] <= pass_cover[0];
    context_cover[1] <= pass_cover[1];
  end

  // Tell each walker which held bitmaps hold its egress switch
  for (genvar bank = 0; bank < 4; bank++) begin : g_lookup
    assign write_cover_hit[bank][0] = context_cover[0][write_switch[bank]];
    assign write_cover_hit[bank][1] = context_cover[1][write_switch[bank]];
  end

endmodule
