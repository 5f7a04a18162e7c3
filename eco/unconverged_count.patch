--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -2,7 +2,9 @@
 // and the core clock. Read data and pslverr are registered while psel is
 // high, so they come from flops in the access phase; writes act on the
 // edge that completes the access. Each crossing is cleared on both sides by
-// either domain's reset, taken through that side's own synchroniser.
+// either domain's reset, taken through that side's own synchroniser. The
+// count of cubes that left with RECENT set holds irq low while it is not
+// zero.
 module apb_regs #(
   parameter int LANES = 32
 ) (
@@ -37,7 +39,7 @@
   output logic [3:0]  cfg_pass_limit
 );
 
-  localparam logic [7:0] REVISION = 8'h1A;
+  localparam logic [7:0] REVISION = 8'h0B;
   localparam logic [3:0] PASSES_PER_WINDOW = 4'(3 * LANES / 8);
   localparam int RESULT_W = 64;
 
@@ -61,6 +63,7 @@
   logic                ctrl_write;
   logic                irq_status_write;
   logic                irq_enable_write;
+  logic                unconverged_write;
   logic [3:0]          pass_limit;
   logic [2:0]          irq_status;
   logic [2:0]          irq_enable;
@@ -77,6 +80,8 @@
   logic [2:0]          event_first;
   logic [2:0]          event_second;
   logic [2:0]          event_third;
+  logic                recent_event;
+  logic [7:0]          unconverged;
   logic [RESULT_W-1:0] cube_result;
   logic [RESULT_W-1:0] last_result;
   logic [31:0]         read_data;
@@ -97,6 +102,7 @@
   assign ctrl_write = write_access & pstrb & (address == ADDRESS_CTRL);
   assign irq_status_write = write_access & pstrb & (address == ADDRESS_IRQ_STATUS);
   assign irq_enable_write = write_access & pstrb & (address == ADDRESS_IRQ_ENABLE);
+  assign unconverged_write = write_access & (address == ADDRESS_UNCONVERGED);
 
   // CTRL
   always_ff @(posedge pclk) begin
@@ -209,6 +215,22 @@
     end
   end
 
+  // Unconverged count. The captured result is read in the cycle after its
+  // capture, two pclk edges before the cube's CUBE_DONE sets, so irq never
+  // rises for a cube with RECENT set. A count in the cycle of a clearing
+  // write leaves 1.
+  assign recent_event = event_first[0] & last_result[6];
+
+  always_ff @(posedge pclk) begin
+    if (crossing_reset_pclk) begin
+      unconverged <= 8'd0;
+    end else if (unconverged_write) begin
+      unconverged <= {7'd0, recent_event};
+    end else if (recent_event && unconverged != 8'hFF) begin
+      unconverged <= unconverged + 8'd1;
+    end
+  end
+
   // interrupt status and enable
   assign irq_events = event_third;
   assign irq_clear = irq_status_write ? pwdata[2:0] : 3'b000;
@@ -224,7 +246,7 @@
       if (irq_enable_write) begin
         irq_enable <= pwdata[2:0];
       end
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status & irq_enable) & (unconverged == 8'd0);
     end
   end
 
@@ -242,7 +264,7 @@
       ADDRESS_OVERRUNS: read_data[15:0] = overruns;
       ADDRESS_FRAMING: read_data[15:0] = framing_errors;
       ADDRESS_LAST_CUBE: read_data = {last_result[22:7], 9'b0, last_result[6:0]};
-      ADDRESS_UNCONVERGED: read_data = '0;
+      ADDRESS_UNCONVERGED: read_data[7:0] = unconverged;
       ADDRESS_LAST_TIMING: read_data = {5'b0, last_result[44:34], 5'b0, last_result[33:23]};
       ADDRESS_LAST_END: read_data = {8'b0, last_result[63:56], 5'b0, last_result[55:45]};
       default: address_mapped = 1'b0;
