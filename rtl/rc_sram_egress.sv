// Egress map bank wrapper

module rc_sram_egress (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        command_valid,
    input  logic        command_write,
    input  logic        next_command,
    input  logic        next_write,
    input  logic [7:0]  command_address,
    input  logic [15:0] command_data,
    output logic [15:0] read_data
);

  logic        address_clk;
  logic        write_clk;
  logic        address_gate_enable;
  logic        write_gate_enable;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic [15:0] macro_data;

  // Register the port controls
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      memory_enable <= command_valid;
      write_enable  <= command_valid & command_write;
      read_enable   <= command_valid & !command_write;
    end
  end

  // Register the address of every access
  // Both gate enables are registered from a forecast that covers every
  // command of the next cycle. A cycle opened without a command only loads
  // values that the macro ignores. The enable flops have no reset, as the
  // forecast is high while the core is held in reset for the SRAM
  // initialization that follows it. Synthesis keeps each enable flop, so
  // that equal forecasts are not merged into one flop far from its gates.
  (* keep *)
  always_ff @(posedge clk) begin
    address_gate_enable <= next_command;
    write_gate_enable   <= next_write;
  end

  rc_clock_gate u_address_gate (
      .clk      (clk),
      .enable   (address_gate_enable),
      .test_mode(test_mode),
      .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= command_address;
  end

  // Register the data of writes only
  rc_clock_gate u_write_gate (
      .clk      (clk),
      .enable   (write_gate_enable),
      .test_mode(test_mode),
      .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= command_data;
  end

  // Register the read data
  // The macro holds its output between reads, so this register needs no
  // enable and has no logic in front of it.
  always_ff @(posedge gated_clk) begin
    read_data <= macro_data;
  end

  // Write whole words and hold the macro idle during scan shift
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (memory_enable & !scan_en),
      .A_WEN      (write_enable),
      .A_REN      (read_enable),
      .A_ADDR     (address),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (macro_data),
      .A_BM       ({16{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN (16'd0),
      .A_BIST_BM  (16'd0)
  );

endmodule
