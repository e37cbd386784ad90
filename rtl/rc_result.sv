// Result FIFO and east port

module rc_result (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        reserve,
    input  logic        release_reservation,
    input  logic        push,
    input  logic        push_next,
    input  logic [63:0] push_data,
    input  logic        push_last,
    output logic        room,
    output logic        empty,
    output logic        res_valid,
    input  logic        res_ready,
    output logic        res_last,
    output logic [63:0] res_data
);

  // Seven stored beats behind the output register make two four-beat results
  localparam int DEPTH = 7;

  logic                 gated_clk;
  logic                 output_clk;
  logic [DEPTH-1:0]     entry_clk;
  logic                 clock_enable;
  logic                 res_valid_next;
  logic [2:0]           tail_next;
  logic [2:0]           stored_next;
  logic                 output_enable;
  logic [DEPTH-1:0]     entry_enable;
  logic                 pop;
  logic                 to_output;
  logic                 from_store;
  logic                 to_store;
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [2:0]           stored;
  logic                 reserved;
  logic [3:0]           committed;
  logic [DEPTH-1:0][64:0] store;
  logic [64:0]          head_entry;
  logic [64:0]          next_beat;
  logic                 load_if_ready;
  logic                 load_if_waiting;
  logic                 output_load;

  assign pop        = res_valid & res_ready;
  assign from_store = pop & (stored != 3'd0);
  assign to_output  = push & (!res_valid | pop) & (stored == 3'd0);
  assign to_store   = push & !to_output;

  // Open the clock for pushes and pops
  // The enables are registered from the engine's push of the next cycle and
  // the FIFO's next state. An entry's enable takes a held output beat in
  // place of a blocked pop, which at worst loads a free entry.
  assign res_valid_next = (to_output | from_store) | (res_valid & !pop);
  assign tail_next      = !to_store ? tail : ((tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1);
  assign stored_next    = stored + 3'(to_store) - 3'(from_store);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable  <= 1'b0;
      output_enable <= 1'b0;
      entry_enable  <= '0;
    end else begin
      clock_enable  <= push_next | res_valid_next;
      output_enable <= (push_next & (stored_next == 3'd0)) | (stored_next != 3'd0);
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_enable[entry] <= push_next & ((stored_next != 3'd0) | res_valid_next) & (tail_next == 3'(entry));
      end
    end
  end

  rc_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (clock_enable),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
  );

  assign head_entry = store[head];

  // Drive the output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (to_output | from_store) begin
      res_valid <= 1'b1;
    end else if (pop) begin
      res_valid <= 1'b0;
    end
  end

  // Pick the next output beat ahead of res_ready
  // A push goes straight out only when nothing is stored, so the store
  // count alone selects the source and res_ready only enables the load.
  assign next_beat     = (stored == 3'd0) ? {push_last, push_data} : head_entry;

  rc_clock_gate u_output_gate (
      .clk      (clk),
      .enable   (output_enable),
      .test_mode(test_mode),
      .gated_clk(output_clk)
  );

  // Let res_ready pick between two ready-made load enables
  assign load_if_ready   = (stored != 3'd0) ? res_valid : push;
  assign load_if_waiting = push & (stored == 3'd0) & !res_valid;
  assign output_load     = res_ready ? load_if_ready : load_if_waiting;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_last <= 1'b0;
      res_data <= 64'd0;
    end else if (output_load) begin
      res_last <= next_beat[64];
      res_data <= next_beat[63:0];
    end
  end

  // Store beats that can't go out at once
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [64:0] entry_held;

    rc_clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (entry_enable[entry]),
        .test_mode(test_mode),
        .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_held <= {push_last, push_data};
    end

    assign store[entry] = entry_held;
  end

  // Step the pointers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= 3'd0;
      tail   <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (to_store) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (from_store) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      stored <= stored + 3'(to_store) - 3'(from_store);
    end
  end

  // Follow the reservation on the free-running clock
  // The reservation is taken by a start, which can follow the request port
  // in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 1'b0;
    end else if (reserve) begin
      reserved <= 1'b1;
    end else if (release_reservation) begin
      reserved <= 1'b0;
    end
  end

  // Count beats held and reserved
  // A started request keeps four beats reserved until its last beat is
  // pushed, so a request starts only when its largest result fits.
  assign committed = 4'(stored) + 4'(res_valid) + (reserved ? 4'd4 : 4'd0);
  assign room      = committed <= 4'd4;
  assign empty     = !res_valid & (stored == 3'd0) & !reserved;

  // Check that a push always finds a place
  push_fits : assert property (@(posedge clk) !push | to_output | (stored != 3'(DEPTH)));

endmodule
