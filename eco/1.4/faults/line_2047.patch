deliberate test bug: port_input of release 1.2 again, which numbers the 2,048th line of a frame 2047, the flush code, and keeps it.

--- /dev/null
+++ b/eco/1.4/zz-line_2047.patch
@@ -0,0 +1,52 @@
+diff --git b/rtl/port/port_input.sv a/rtl/port/port_input.sv
+index 72e84e7..29afd2f 100644
+--- b/rtl/port/port_input.sv
++++ a/rtl/port/port_input.sv
+@@ -25,7 +25,6 @@ module port_input (
+ );
+ 
+   localparam logic [8:0] LINE_CYCLES = 9'd480;
+-  localparam logic [10:0] LAST_LINE = 11'd2047;  // the flush code, never a line's number
+ 
+   // PIN REGISTERS
+   logic [47:0] data_pin;
+@@ -47,7 +46,6 @@ module port_input (
+   logic [10:0] line_count;
+   logic [10:0] line_number;
+   logic [3:0]  frame_count;
+-  logic        over;
+ 
+   logic        active;
+   logic        frame_rise;
+@@ -82,7 +80,6 @@ module port_input (
+       line_count  <= '0;
+       line_number <= '0;
+       frame_count <= 4'hF;
+-      over        <= 1'b0;
+     end else begin
+       fv_last     <= fv_pin;
+       active_last <= active;
+@@ -99,14 +96,6 @@ module port_input (
+         line_count <= line_count + 11'd1;
+       end
+ 
+-      // From the line numbered 2047 on, every line of the frame is dropped as bad.
+-      if (frame_rise) begin
+-        over <= 1'b0;
+-      end
+-      if (line_start && current_line == LAST_LINE) begin
+-        over <= 1'b1;
+-      end
+-
+       if (line_start) begin
+         in_line     <= 1'b1;
+         cycles      <= 9'd1;
+@@ -133,7 +122,7 @@ module port_input (
+       out_first <= line_start;
+       out_sof   <= frame_rise & set_ctrl[0];
+       out_eol   <= line_stop;
+-      out_bad   <= line_stop & (active | (cycles != LINE_CYCLES) | over);
++      out_bad   <= line_stop & (active | (cycles != LINE_CYCLES));
+       out_eof   <= frame_fall & armed;
+     end
+   end
