// Trace harness of the workload run

module barreleye_rc_trace;
  barreleye_rc_tb tb ();

  // Dump the ports of the design only
  initial begin
    $dumpfile("build/trace/workload.vcd");
    $dumpvars(1, tb.dut);
  end
endmodule
