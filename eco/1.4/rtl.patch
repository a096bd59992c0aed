diff --git a/rtl/port/port_input.sv b/rtl/port/port_input.sv
index 29afd2f..72e84e7 100644
--- a/rtl/port/port_input.sv
+++ b/rtl/port/port_input.sv
@@ -25,6 +25,7 @@ module port_input (
 );
 
   localparam logic [8:0] LINE_CYCLES = 9'd480;
+  localparam logic [10:0] LAST_LINE = 11'd2047;  // the flush code, never a line's number
 
   // PIN REGISTERS
   logic [47:0] data_pin;
@@ -46,6 +47,7 @@ module port_input (
   logic [10:0] line_count;
   logic [10:0] line_number;
   logic [3:0]  frame_count;
+  logic        over;
 
   logic        active;
   logic        frame_rise;
@@ -80,6 +82,7 @@ module port_input (
       line_count  <= '0;
       line_number <= '0;
       frame_count <= 4'hF;
+      over        <= 1'b0;
     end else begin
       fv_last     <= fv_pin;
       active_last <= active;
@@ -96,6 +99,14 @@ module port_input (
         line_count <= line_count + 11'd1;
       end
 
+      // From the line numbered 2047 on, every line of the frame is dropped as bad.
+      if (frame_rise) begin
+        over <= 1'b0;
+      end
+      if (line_start && current_line == LAST_LINE) begin
+        over <= 1'b1;
+      end
+
       if (line_start) begin
         in_line     <= 1'b1;
         cycles      <= 9'd1;
@@ -122,7 +133,7 @@ module port_input (
       out_first <= line_start;
       out_sof   <= frame_rise & set_ctrl[0];
       out_eol   <= line_stop;
-      out_bad   <= line_stop & (active | (cycles != LINE_CYCLES));
+      out_bad   <= line_stop & (active | (cycles != LINE_CYCLES) | over);
       out_eof   <= frame_fall & armed;
     end
   end
diff --git a/rtl/port/port_request.sv b/rtl/port/port_request.sv
index 25fcbd7..3ec80fc 100644
--- a/rtl/port/port_request.sv
+++ b/rtl/port/port_request.sv
@@ -88,24 +88,34 @@ module port_request (
   end
 
   // QUEUE
-  // Two entries are enough: a line completes only while at most one line is in
-  // the ring ahead of it. A flush behind another flush is merged into it.
+  // Three entries are enough. A line completes only while at most one line is
+  // in the ring ahead of it, so while a line is sent the queue holds at most one
+  // line, with a flush ahead of it and one behind it. A flush that falls due
+  // behind a queued flush, with no line completed between them, is merged into
+  // that flush.
   logic [1:0]  queued;
-  logic [40:0] slot [2];               // {lost, flush, line, frame, stamp}
+  logic [40:0] slot [3];               // {lost, flush, line, frame, stamp}
   logic [40:0] incoming;
   logic        push;
   logic        pop;
   logic        last_is_flush;
 
-  assign last_is_flush = (queued == 2'd2) ? slot[1][39] : ((queued == 2'd1) & slot[0][39]);
+  always_comb begin
+    case (queued)
+      2'd1:    last_is_flush = slot[0][39];
+      2'd2:    last_is_flush = slot[1][39];
+      2'd3:    last_is_flush = slot[2][39];
+      default: last_is_flush = 1'b0;
+    endcase
+  end
 
   always_comb begin
     if (line_done) begin
       incoming = {lost, 1'b0, done_line, done_frame, done_stamp};
-      push     = queued != 2'd2;
+      push     = queued != 2'd3;
     end else begin
       incoming = {lost | drop, 1'b1, FLUSH_LINE, flush_frame, time_base};
-      push     = flush_due & (queued != 2'd2) & ~last_is_flush;
+      push     = flush_due & (queued != 2'd3) & ~last_is_flush;
     end
   end
 
@@ -114,23 +124,26 @@ module port_request (
       queued  <= '0;
       slot[0] <= '0;
       slot[1] <= '0;
+      slot[2] <= '0;
     end else begin
       case ({push, pop})
         2'b10: begin
-          slot[queued[0]] <= incoming;
-          queued          <= queued + 2'd1;
+          case (queued)
+            2'd0:    slot[0] <= incoming;
+            2'd1:    slot[1] <= incoming;
+            default: slot[2] <= incoming;
+          endcase
+          queued <= queued + 2'd1;
         end
         2'b01: begin
           slot[0] <= slot[1];
+          slot[1] <= slot[2];
           queued  <= queued - 2'd1;
         end
         2'b11: begin
-          if (queued == 2'd1) begin
-            slot[0] <= incoming;
-          end else begin
-            slot[0] <= slot[1];
-            slot[1] <= incoming;
-          end
+          slot[0] <= (queued == 2'd1) ? incoming : slot[1];
+          slot[1] <= (queued == 2'd2) ? incoming : slot[2];
+          slot[2] <= incoming;
         end
         default: ;
       endcase
diff --git a/rtl/top/top_context.sv b/rtl/top/top_context.sv
index 310ca9c..658b623 100644
--- a/rtl/top/top_context.sv
+++ b/rtl/top/top_context.sv
@@ -251,7 +251,7 @@ module top_context (
     if (state == PASS_CHECK) begin
       check_flush      <= flush;
       check_output     <= flush ? have_newer && !ended && !seq_lost : continuous && !ended;
-      check_drop       <= flush ? have_newer && seq_lost : have_newer && !continuous;
+      check_drop       <= have_newer && !ended && (flush ? seq_lost : !continuous);
       check_row0       <= last_line == 11'd0;
       check_below_line <= !flush && same_frame_next;
       check_older_next <= continuous && same_frame_next;
diff --git a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
index 262b58e..65e15f7 100644
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -39,7 +39,7 @@ module top_regs (
   input  logic [31:0]      port_rdata
 );
 
-  localparam logic [31:0] ID_VALUE         = 32'h4C53_0102;
+  localparam logic [31:0] ID_VALUE         = 32'h4C53_0104;
   localparam logic [23:0] DEADLINE_DEFAULT = 24'h00_2000;
 
   localparam logic [5:0] WORD_ID         = 6'h00;
