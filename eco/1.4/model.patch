diff --git a/model/lsched_model_pkg.sv b/model/lsched_model_pkg.sv
index f54cd4e..647b623 100644
--- a/model/lsched_model_pkg.sv
+++ b/model/lsched_model_pkg.sv
@@ -200,8 +200,9 @@ package lsched_model_pkg;
     realtime done_time;    // last pixel at the pins, or when a flush is due
     bit resolved_drop;
 
+    // Line 2047 of a frame is always dropped as bad, so a kept record with that number is a flush
     function bit is_flush();
-      return line == FLUSH_LINE;
+      return line == FLUSH_LINE && !bad;
     endfunction
   endclass
 
@@ -346,7 +347,7 @@ package lsched_model_pkg;
           // A flush never copies the shadow settings, so the row keeps the active ones
           plan = plan_row(above, above, active);
           rows++;
-        end else begin
+        end else if (valid && !after_flush) begin
           lost_max++;
         end
         after_flush = 1;
@@ -357,12 +358,8 @@ package lsched_model_pkg;
                    ((request.line == newest.line + 1 && request.frame == newest.frame) ||
                     (request.line == 0 && request.frame == (newest.frame + 1) % 16));
 
-      // A flush already sent the last row, and the pass after it only refills the history
+      // A flush leaves no line in the history, so the pass after it only refills the history and drops nothing
       if (after_flush) begin
-        if (valid && !(!lost_flag && request.line == 0 && request.frame == (newest.frame + 1) % 16)) begin
-          lost_min++;
-          lost_max++;
-        end
         older = null;
         newest = request;
         valid = 1;
