deliberate test bug: top_context of release 1.2 again, which counts in LOST the first pass after a flush.

--- /dev/null
+++ b/eco/1.4/zz-lost_after_flush.patch
@@ -0,0 +1,13 @@
+diff --git b/rtl/top/top_context.sv a/rtl/top/top_context.sv
+index 658b623..310ca9c 100644
+--- b/rtl/top/top_context.sv
++++ a/rtl/top/top_context.sv
+@@ -251,7 +251,7 @@ module top_context (
+     if (state == PASS_CHECK) begin
+       check_flush      <= flush;
+       check_output     <= flush ? have_newer && !ended && !seq_lost : continuous && !ended;
+-      check_drop       <= have_newer && !ended && (flush ? seq_lost : !continuous);
++      check_drop       <= flush ? have_newer && seq_lost : have_newer && !continuous;
+       check_row0       <= last_line == 11'd0;
+       check_below_line <= !flush && same_frame_next;
+       check_older_next <= continuous && same_frame_next;
