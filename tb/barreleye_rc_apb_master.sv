// barreleye-rc APB master
`timescale 1ns/1ps

module barreleye_rc_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 20000;

  // setup edge of the latest access, for resets timed against it
  event setup_edge;
  logic busy = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // one transfer; cycles counts pclk edges from setup to completion
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output int cycles,
                        output logic aborted, output logic timed_out);
    read_data = '0;
    error = 1'b0;
    cycles = 0;
    aborted = 1'b0;
    timed_out = 1'b0;
    busy = 1'b1;

    // setup phase
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    -> setup_edge;

    // access phase
    @(posedge pclk);
    cycles = 1;
    penable <= 1'b1;

    // wait for the end, or abandon on an APB reset
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        timed_out = 1'b1;
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    busy = 1'b0;
  endtask

endmodule
