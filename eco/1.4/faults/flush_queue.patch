deliberate test bug: port_request of release 1.2 again, whose two-entry queue loses a flush that falls due behind a flush and a line.

--- /dev/null
+++ b/eco/1.4/zz-flush_queue.patch
@@ -0,0 +1,80 @@
+diff --git b/rtl/port/port_request.sv a/rtl/port/port_request.sv
+index 3ec80fc..25fcbd7 100644
+--- b/rtl/port/port_request.sv
++++ a/rtl/port/port_request.sv
+@@ -88,34 +88,24 @@ module port_request (
+   end
+ 
+   // QUEUE
+-  // Three entries are enough. A line completes only while at most one line is
+-  // in the ring ahead of it, so while a line is sent the queue holds at most one
+-  // line, with a flush ahead of it and one behind it. A flush that falls due
+-  // behind a queued flush, with no line completed between them, is merged into
+-  // that flush.
++  // Two entries are enough: a line completes only while at most one line is in
++  // the ring ahead of it. A flush behind another flush is merged into it.
+   logic [1:0]  queued;
+-  logic [40:0] slot [3];               // {lost, flush, line, frame, stamp}
++  logic [40:0] slot [2];               // {lost, flush, line, frame, stamp}
+   logic [40:0] incoming;
+   logic        push;
+   logic        pop;
+   logic        last_is_flush;
+ 
+-  always_comb begin
+-    case (queued)
+-      2'd1:    last_is_flush = slot[0][39];
+-      2'd2:    last_is_flush = slot[1][39];
+-      2'd3:    last_is_flush = slot[2][39];
+-      default: last_is_flush = 1'b0;
+-    endcase
+-  end
++  assign last_is_flush = (queued == 2'd2) ? slot[1][39] : ((queued == 2'd1) & slot[0][39]);
+ 
+   always_comb begin
+     if (line_done) begin
+       incoming = {lost, 1'b0, done_line, done_frame, done_stamp};
+-      push     = queued != 2'd3;
++      push     = queued != 2'd2;
+     end else begin
+       incoming = {lost | drop, 1'b1, FLUSH_LINE, flush_frame, time_base};
+-      push     = flush_due & (queued != 2'd3) & ~last_is_flush;
++      push     = flush_due & (queued != 2'd2) & ~last_is_flush;
+     end
+   end
+ 
+@@ -124,26 +114,23 @@ module port_request (
+       queued  <= '0;
+       slot[0] <= '0;
+       slot[1] <= '0;
+-      slot[2] <= '0;
+     end else begin
+       case ({push, pop})
+         2'b10: begin
+-          case (queued)
+-            2'd0:    slot[0] <= incoming;
+-            2'd1:    slot[1] <= incoming;
+-            default: slot[2] <= incoming;
+-          endcase
+-          queued <= queued + 2'd1;
++          slot[queued[0]] <= incoming;
++          queued          <= queued + 2'd1;
+         end
+         2'b01: begin
+           slot[0] <= slot[1];
+-          slot[1] <= slot[2];
+           queued  <= queued - 2'd1;
+         end
+         2'b11: begin
+-          slot[0] <= (queued == 2'd1) ? incoming : slot[1];
+-          slot[1] <= (queued == 2'd2) ? incoming : slot[2];
+-          slot[2] <= incoming;
++          if (queued == 2'd1) begin
++            slot[0] <= incoming;
++          end else begin
++            slot[0] <= slot[1];
++            slot[1] <= incoming;
++          end
+         end
+         default: ;
+       endcase
