// Scan shift bench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 16384;
  localparam int EXTRA_BITS = 64;
  localparam real HALF_PERIOD_NS = 20.0;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire req_ready;
  wire res_valid;
  wire res_last;
  wire [63:0] res_data;
  wire frame_ack;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  // Functional inputs stay quiet while the chains shift
  barreleye_rc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_last(1'b0),
    .req_data(64'h0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_last(res_last),
    .res_data(res_data),
    .frame_req(1'b0),
    .frame_ack(frame_ack),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  string clock_names [2] = '{"clk", "pclk"};
  int length [CHAINS];
  int domain [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  bit stream [CHAINS][MAX_BITS];

  // Fill each chain's stream from its own LFSR seed
  task automatic fill_streams();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1D2C_3B4A ^ (32'h9E37_79B9 * (chain + 1));
      for (int position = 0; position < MAX_BITS; position++) begin
        stream[chain][position] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // Shift the chains of one clock and compare every bit that has crossed its chain
  task automatic shift_domain(input int selected);
    int edges = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (domain[chain] == selected && 2 * length[chain] + EXTRA_BITS > edges)
        edges = 2 * length[chain] + EXTRA_BITS;
    if (edges == 0) return;
    $display("scan_tb: shifting %0d edges of %s", edges, clock_names[selected]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (domain[chain] == selected) scan_in[chain] = stream[chain][0];
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      #(HALF_PERIOD_NS);
      if (selected == 0) clk = 1'b1;
      else pclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      pclk = 1'b0;
      #(1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] != selected) continue;
        if (edge_count >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== stream[chain][edge_count - length[chain]]) begin
            errors[chain]++;
            if (errors[chain] <= 5)
              $display("scan_tb: chain %0d edge %0d: scan_out %b, expected %b (bit %0d of the stream)", chain,
                       edge_count, scan_out[chain], stream[chain][edge_count - length[chain]],
                       edge_count - length[chain]);
          end
        end
        if (edge_count < MAX_BITS) scan_in[chain] = stream[chain][edge_count];
      end
    end
  endtask

  initial begin
    string clock_name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      domain[chain] = -1;
      compared[chain] = 0;
      errors[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)) begin
        $display("scan_tb: no length or clock for chain %0d", chain);
        $finish;
      end
      if (clock_name == "clk") domain[chain] = 0;
      else if (clock_name == "pclk") domain[chain] = 1;
      if (domain[chain] < 0 || length[chain] < 1 || 2 * length[chain] + EXTRA_BITS >= MAX_BITS) begin
        $display("scan_tb: chain %0d has clock %s and length %0d, which the bench cannot shift", chain,
                 clock_name, length[chain]);
        $finish;
      end
    end
    fill_streams();

    // Shift each clock alone, so that a flop of the other clock breaks the stream
    shift_domain(0);
    shift_domain(1);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_tb: chain %0d clock %s length %0d compared %0d errors %0d", chain, clock_names[domain[chain]],
               length[chain], compared[chain], errors[chain]);
    $display("scan_tb: done");
    $finish;
  end

endmodule
