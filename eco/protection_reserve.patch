--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=format",
       "+test=bank",
       "+test=frame",
-      "+test=apb",
+      "+test=eco_reserve",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+20251",
       "+test=bridge"
     ]
--- a/rtl/barreleye_rc.sv
+++ b/rtl/barreleye_rc.sv
@@ -184,6 +184,8 @@
   logic                   debug_done;
   logic                   debug_error;
   logic [63:0]            debug_rdata;
+  logic [6:0]             threshold;
+  logic                   protection;
 
   // Scan chains are stitched after synthesis
   assign scan_out = 8'd0;
@@ -345,6 +347,9 @@
   // Start the debug read chain empty at the first lane
   assign debug_chain[0] = 64'd0;
 
+  // Take the protection flag from the running request's echoed header bit 61
+  assign protection = slot_flags[started_slot][4];
+
   // Lanes, one to eight/LANES availability banks each
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [BANKS_PER_LANE-1:0]        command_valid;
@@ -393,6 +398,8 @@
         .pick_valid         (pick_valid),
         .pick_middle        (pick_middle),
         .source_quarter     (source_quarter),
+        .threshold          (threshold),
+        .protection         (protection),
         .count              (lane_count[lane]),
         .cover_bits         (lane_cover[lane]),
         .debug_chain_out    (debug_chain[lane + 1])
@@ -545,7 +552,9 @@
       .count_stall        (count_stall),
       .engine_idle        (engine_idle),
       .engine_halted      (engine_halted),
+      .engine_free        (engine_free),
       .halt_request       (halt_request),
+      .threshold          (threshold),
       .irq_core           (irq_core),
       .debug_valid        (debug_valid),
       .debug_write        (debug_write),
--- a/rtl/rc_eligibility.sv
+++ b/rtl/rc_eligibility.sv
@@ -1,14 +1,24 @@
 // Lane eligibility gate
 
 module rc_eligibility #(
-    parameter int LANES = 8
+    parameter int LANES = 8,
+    parameter int LANE  = 0
 ) (
     input  logic [128/LANES-1:0]         free_input,
     input  logic [$clog2(128/LANES)-1:0] slot,
+    input  logic [6:0]                   threshold,
+    input  logic                         protection,
     output logic                         eligible
 );
 
+  logic [6:0] middle;
+  logic       allowed;
+
   // Pick the source's free-input bit for the lane's middle at this slot
-  assign eligible = free_input[slot];
+  assign eligible = free_input[slot] & allowed;
+
+  // Keep middles above the threshold for protection adds
+  assign middle  = 7'(LANES * slot + LANE);
+  assign allowed = protection | (middle <= threshold);
 
 endmodule
--- a/rtl/rc_lane.sv
+++ b/rtl/rc_lane.sv
@@ -29,6 +29,8 @@
     input  logic [2:0]                            pick_valid,
     input  logic [2:0][6:0]                       pick_middle,
     input  logic [1:0]                            source_quarter,
+    input  logic [6:0]                            threshold,
+    input  logic                                  protection,
     output logic [6:0]                            count,
     output logic [63:0]                           cover_bits,
     output logic [63:0]                           debug_chain_out
@@ -235,10 +237,13 @@
   assign free_input_bits = free_input_2 ? free_input_now : free_input_held;
 
   rc_eligibility #(
-      .LANES(LANES)
+      .LANES(LANES),
+      .LANE (LANE)
   ) u_eligibility (
       .free_input(free_input_bits),
       .slot      (slot_1),
+      .threshold (threshold),
+      .protection(protection),
       .eligible  (eligible_next)
   );
 
--- a/rtl/rc_registers.sv
+++ b/rtl/rc_registers.sv
@@ -22,7 +22,9 @@
     input  logic        count_stall,
     input  logic        engine_idle,
     input  logic        engine_halted,
+    input  logic        engine_free,
     output logic        halt_request,
+    output logic [6:0]  threshold,
     output logic        irq_core,
     output logic        debug_valid,
     output logic        debug_write,
@@ -49,7 +51,7 @@
   localparam logic [11:2] ADDRESS_FRAMES          = 10'h00D;
   localparam logic [11:2] ADDRESS_PARITY_ERRORS   = 10'h00E;
   localparam logic [11:2] ADDRESS_STALL_CYCLES    = 10'h00F;
-  localparam logic [11:2] ADDRESS_RESERVED        = 10'h010;
+  localparam logic [11:2] ADDRESS_THRESHOLD       = 10'h010;
   localparam logic [11:2] ADDRESS_DEBUG_ADDRESS   = 10'h020;
   localparam logic [11:2] ADDRESS_DEBUG_COMMAND   = 10'h021;
   localparam logic [11:2] ADDRESS_DEBUG_DATA_LOW  = 10'h022;
@@ -95,6 +97,9 @@
   logic        debug_load;
   logic [63:0] debug_read_held;
   logic        answer;
+  logic        threshold_write;
+  logic        threshold_pending;
+  logic        threshold_load;
 
   // Accept one access at a time
   assign idle         = !command_pending & !debug_valid & !bridge_ack;
@@ -158,7 +163,7 @@
       ADDRESS_FRAMES:          read_value = counter[5].value;
       ADDRESS_PARITY_ERRORS:   read_value = counter[6].value;
       ADDRESS_STALL_CYCLES:    read_value = counter[7].value;
-      ADDRESS_RESERVED:        read_value = 32'd0;
+      ADDRESS_THRESHOLD:       read_value = {25'd0, threshold};
       ADDRESS_DEBUG_ADDRESS:   read_value = {14'd0, debug_memory, 5'd0, debug_bank, debug_address};
       ADDRESS_DEBUG_COMMAND:   read_value = 32'd0;
       ADDRESS_DEBUG_DATA_LOW:  read_value = debug_wdata[31:0];
@@ -190,7 +195,7 @@
 
   // Step the access state
   assign debug_valid_next = debug_issue | (debug_valid & !debug_done);
-  assign bridge_ack_next  = answer | (bridge_ack & bridge_req_valid);
+  assign bridge_ack_next  = answer | (bridge_ack & (bridge_req_valid | threshold_pending));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -256,6 +261,26 @@
       end
     end
   end
+
+  // Load the threshold only between requests
+  // A write that reaches the core while a request runs is held until the
+  // engine is free, and its acknowledge stays high until then. The bridge
+  // raises no new request meanwhile, so the write's data stays in the
+  // command register and a read-back sees the new value.
+  assign threshold_write = register_write & (command_address == ADDRESS_THRESHOLD);
+  assign threshold_load  = (threshold_write | threshold_pending) & engine_free;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold         <= 7'd127;
+      threshold_pending <= 1'b0;
+    end else begin
+      threshold_pending <= (threshold_write | threshold_pending) & !engine_free;
+      if (threshold_load) begin
+        threshold <= command_data[6:0];
+      end
+    end
+  end
 
   // Load a finished debug read one cycle after its acknowledge
   // The read data is held every cycle of the access, so the late done
