// Power windows of the workload run
`timescale 1ns/1ps

module power_top (
    output logic busy_window,
    output logic idle_window
);

  barreleye_rc_tb bench ();

  // Open the busy window between the first two periodic frame boundaries
  // The bench stores each boundary's time one clk period before it, so the window waits for that time.
  initial begin
    busy_window = 1'b0;
    wait (bench.periodic_rises >= 1);
    #(bench.periodic_rise_time[0] - $realtime);
    busy_window = 1'b1;
    wait (bench.periodic_rises >= 2);
    #(bench.periodic_rise_time[1] - $realtime);
    busy_window = 1'b0;
  end

  // Follow the bench's idle window
  initial begin
    idle_window = 1'b0;
    wait (bench.idle_start_time > 0.0);
    idle_window = 1'b1;
    wait (bench.idle_end_time > 0.0);
    idle_window = 1'b0;
  end

endmodule
