--- a/rtl/top/lsched_top.sv
+++ b/rtl/top/lsched_top.sv
@@ -504,6 +504,8 @@
     .irq_level      (irq_level)
   );
 
+  logic [7:0] late_event;
+
   top_regs u_regs (
     .clk          (clk_core),
     .rst_n        (rst_core_n),
@@ -519,6 +521,7 @@
     .link_error   (link_error),
     .frame_event  (frame_event),
     .drop_event   (drop_event),
+    .late_event   (late_event),
     .irq_level    (irq_level),
     .run          (run),
     .deadline     (deadline),
@@ -591,7 +594,8 @@
     .pass_line     (request_line),
     .pass_frame    (request_frame),
     .pass_lost     (request_lost),
-    .pass_taken    (request_taken)
+    .pass_taken    (request_taken),
+    .late_event    (late_event)
   );
 
   top_link_rx u_link (
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -16,6 +16,7 @@
   input  logic             link_error,
   input  logic [7:0]       frame_event,
   input  logic [7:0]       drop_event,
+  input  logic [7:0]       late_event,
   output logic             irq_level,
   // settings
   output logic             run,
@@ -38,7 +39,7 @@
   input  logic [31:0]      port_rdata
 );
 
-  localparam logic [31:0] ID_VALUE         = 32'h4C53_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h4C53_0101;
   localparam logic [23:0] DEADLINE_DEFAULT = 24'h00_2000;
 
   localparam logic [5:0] WORD_ID         = 6'h00;
@@ -94,15 +95,16 @@
   assign local_write = state == LOCAL && bus_write;
 
   // GLOBAL REGISTERS
-  logic [16:0] irq_status;
-  logic [16:0] irq_enable;
+  // Bits [23:17] of both registers are not built.
+  logic [24:0] irq_status;
+  logic [24:0] irq_enable;
   logic [31:0] rows;
-  logic [16:0] irq_clear;
-  logic [16:0] irq_set;
+  logic [24:0] irq_clear;
+  logic [24:0] irq_set;
 
-  assign irq_set   = {link_error, drop_event, frame_event};
+  assign irq_set   = {late_event, link_error, drop_event, frame_event};
   assign irq_clear = local_write && is_global && bus_addr[7:2] == WORD_IRQ_STATUS ?
-                     bus_wdata[16:0] : 17'd0;
+                     {bus_wdata[31:24], bus_wdata[16:0]} : 25'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -116,7 +118,7 @@
         run <= bus_wdata[0];
       end
       if (local_write && is_global && bus_addr[7:2] == WORD_IRQ_ENABLE) begin
-        irq_enable <= bus_wdata[16:0];
+        irq_enable <= {bus_wdata[31:24], bus_wdata[16:0]};
       end
       // An event in the cycle of a clearing write stays set.
       irq_status <= (irq_status & ~irq_clear) | irq_set;
@@ -144,8 +146,8 @@
       WORD_ID:         global_value = ID_VALUE;
       WORD_CTRL:       global_value = {31'd0, run};
       WORD_STATUS:     global_value = {30'd0, pipe_busy, clk_b_in_use};
-      WORD_IRQ_STATUS: global_value = {15'd0, irq_status};
-      WORD_IRQ_ENABLE: global_value = {15'd0, irq_enable};
+      WORD_IRQ_STATUS: global_value = {irq_status[24:17], 7'd0, irq_status[16:0]};
+      WORD_IRQ_ENABLE: global_value = {irq_enable[24:17], 7'd0, irq_enable[16:0]};
       WORD_ROWS:       global_value = rows;
       default:         global_value = '0;
     endcase
--- a/rtl/top/top_scheduler.sv
+++ b/rtl/top/top_scheduler.sv
@@ -21,7 +21,9 @@
   output logic [10:0]      pass_line,
   output logic [3:0]       pass_frame,
   output logic             pass_lost,
-  input  logic             pass_taken
+  input  logic             pass_taken,
+  // late grants
+  output logic [7:0]       late_event
 );
 
   localparam logic [10:0] FLUSH_LINE = 11'd2047;
@@ -206,6 +208,13 @@
     index_l3 <= take_low_l3 ? {1'b0, index_l2[0]} : {1'b1, index_l2[1]};
   end
 
+  // The last level keeps no slack, so the signs of both level-2 slacks go along with its index.
+  logic [1:0] sign_l3;
+
+  always_ff @(posedge clk) begin
+    sign_l3 <= {slack_l2[1][23], slack_l2[0][23]};
+  end
+
   // DECISION
   logic       line_open;
   logic [2:0] holdoff;
@@ -285,4 +294,15 @@
 
   assign grant = grant_s3;
 
+  // LATE GRANTS
+  // The holdoff count is at its top only in the cycle after a decision, when pass_camera holds the
+  // winner and late_sign the sign of the slack that decided it.
+  logic late_sign;
+
+  always_ff @(posedge clk) begin
+    late_sign <= index_l3[2] ? sign_l3[1] : sign_l3[0];
+  end
+
+  assign late_event = holdoff == HOLDOFF && late_sign ? 8'd1 << pass_camera : 8'd0;
+
 endmodule
