--- a/tb/fec3d_tb.sv
+++ b/tb/fec3d_tb.sv
@@ -163,6 +163,7 @@
   int first_pass_cycles_most;
   int passes_end_most;
   int queue_peak_most;
+  int idle_stopped_cubes;
 
   initial begin
     edges = 0;
@@ -188,6 +189,7 @@
     first_pass_cycles_most = 0;
     passes_end_most = 0;
     queue_peak_most = 0;
+    idle_stopped_cubes = 0;
     $timeformat(-9, 1, " ns", 0);
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -527,12 +529,36 @@
       wait_cube_out(index);
       pclk_cycles(11);
       check_last_cube($sformatf("cube %0d", index));
+      if (revision == 8'h0B) begin
+        check_unconverged($sformatf("cube %0d", index), index == first);
+        idle_stopped_cubes += (monitor.last_converged && monitor.last_converged_after < monitor.last_limit) ? 1 : 0;
+      end
       check_irq_status(CUBE_DONE | (monitor.last_overrun ? OVERRUN : 3'b000), monitor.last_had_overrun ? OVERRUN : 3'b000,
                        CUBE_DONE | OVERRUN, $sformatf("cube %0d", index));
       monitor.last_had_overrun = 1'b0;
     end
   endtask
 
+  // Revision B: the cube's RECENT has been counted in UNCONVERGED, which holds irq low
+  // until a write clears it. The count was cleared after the cube before, except at the
+  // first cube followed, when cubes before it may have been counted too.
+  task automatic check_unconverged(string where, bit earlier_cubes);
+    bit [31:0] data;
+    bit [7:0] wanted;
+    wanted = 8'(monitor.last_recent);
+    apb.read(ADDRESS_UNCONVERGED, data);
+    if (data[31:8] !== 24'd0 || (earlier_cubes ? data[7:0] < wanted : data[7:0] !== wanted)) begin
+      bench_log::error($sformatf("%s: UNCONVERGED %h with RECENT %0b", where, data, monitor.last_recent));
+    end
+    if (data[7:0] != 8'd0 && irq !== 1'b0) begin
+      bench_log::error($sformatf("%s: irq high while UNCONVERGED is %0d", where, data[7:0]));
+    end
+    check_irq_line({where, ", UNCONVERGED before the clear"});
+    apb.write(ADDRESS_UNCONVERGED, 32'h0);
+    apb.read_expect(ADDRESS_UNCONVERGED, 32'h0, 32'hFFFF_FFFF, " (UNCONVERGED after a write)");
+    check_irq_line({where, ", UNCONVERGED cleared"});
+  endtask
+
   // ---------------------------------------------------------------- crafted errors
 
   function automatic void add_row(reference_cube cube, int y, int z, int x_first, int x_count);
@@ -651,6 +677,9 @@
     $display("FIGURE first_pass_cycles %0d", first_pass_cycles_most);
     $display("FIGURE passes_end_cycle %0d", passes_end_most);
     $display("FIGURE queue_peak %0d", queue_peak_most);
+    if (revision == 8'h0B) begin
+      $display("FIGURE idle_stopped_cubes %0d", idle_stopped_cubes);
+    end
     if (monitor.interval_back_to_back == 0) begin
       bench_log::error("no two cubes came out back to back");
     end
--- a/tb/fec3d_assertions.sv
+++ b/tb/fec3d_assertions.sv
@@ -248,6 +248,57 @@
   end
 endmodule
 
+// Revision B: a cube that converges before its last pass stops there, and the lane and
+// network clock gates stay closed until the next window. The enables are registered, so
+// they fall in the second cycle after the stop.
+module idle_stop_checks (
+  input logic clk,
+  input logic reset,
+  input logic converging,
+  input logic last_pass,
+  input logic start_window,
+  input logic lane_clock_enable,
+  input logic network_clock_enable
+);
+  import fec3d_reference_pkg::*;
+
+  logic reset_seen = 1'b0;
+  logic stopped;
+  logic closed;
+  int stops;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reset_seen <= 1'b1;
+    end
+    if (reset || start_window) begin
+      stopped <= 1'b0;
+      closed <= 1'b0;
+    end else begin
+      if (converging && !last_pass) begin
+        stopped <= 1'b1;
+        stops <= stops + 1;
+      end
+      closed <= stopped;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset && closed) begin
+      assert (!lane_clock_enable && !network_clock_enable)
+        else bench_log::error($sformatf("%m: clock gate enable high after the idle stop (lanes %b, network %b)", lane_clock_enable, network_clock_enable));
+    end
+  end
+
+  initial begin
+    stops = 0;
+  end
+
+  final begin
+    $display("idle stops seen: %0d", stops);
+  end
+endmodule
+
 bind z_former z_former_checks u_checks (.*);
 bind flip_applier flip_applier_checks u_checks (.*);
 bind clock_gate clock_gate_checks u_checks (.*);
@@ -262,3 +313,4 @@
 bind flip_queue flip_queue_checks u_checks (.*);
 bind config_handshake config_handshake_checks u_checks (.*);
 bind decode_sequencer decode_sequencer_checks u_checks (.*);
+bind decode_sequencer idle_stop_checks u_idle_stop_checks (.*);
