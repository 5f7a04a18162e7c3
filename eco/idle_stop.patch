--- a/rtl/decode_sequencer.sv
+++ b/rtl/decode_sequencer.sv
@@ -2,7 +2,9 @@
 // the first pass once the load and the copy are done, steps the lanes
 // through each pass, and at each barrier commits the pass, unless the
 // cycles left can no longer drain the flip queues, in which case the pass
-// is cut. In the window's last cycle it gives the cube's result.
+// is cut. A cube that converges stops at that barrier, which closes the
+// lane and queue clock gates until the next window. In the window's last
+// cycle it gives the cube's result.
 module decode_sequencer
   import fec3d_pkg::*;
 #(
@@ -170,9 +172,9 @@
   assign cut = phase == PHASE_PASS && ((short_of_time && !commit_through) || window_closing);
   assign barrier = phase == PHASE_PASS && settle == 2'd0 && !busy_seen && !cut;
   assign last_pass = pass_index == pass_limit - 4'd1;
-  assign next_start = barrier && !last_pass;
+  assign next_start = barrier && !last_pass && !converging;
   assign pass_start = (first_start && pass_limit != 4'd0) || next_start;
-  assign stop = cut || (barrier && last_pass) || (first_start && pass_limit == 4'd0);
+  assign stop = cut || (barrier && (last_pass || converging)) || (first_start && pass_limit == 4'd0);
   assign early_commit = phase == PHASE_PASS && !commit_through && !cut && !barrier && stuck_seen && early_fits;
   assign issue = reading && !stall_seen && !stop;
 
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -37,7 +37,7 @@
   output logic [3:0]  cfg_pass_limit
 );
 
-  localparam logic [7:0] REVISION = 8'h0A;
+  localparam logic [7:0] REVISION = 8'h1A;
   localparam logic [3:0] PASSES_PER_WINDOW = 4'(3 * LANES / 8);
   localparam int RESULT_W = 64;
 
