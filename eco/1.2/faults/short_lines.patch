deliberate test bug: the histogram leaves out the pixels of lines of one and two slots again, as releases 1.0 and 1.1 did.

--- /dev/null
+++ b/eco/1.2/zz-short_lines.patch
@@ -0,0 +1,11 @@
+--- a/rtl/port/port_hist.sv
++++ b/rtl/port/port_hist.sv
+@@ -38,7 +38,7 @@
+       hit_valid <= 1'b0;
+       hit_eof   <= 1'b0;
+     end else begin
+-      hit_valid <= in_count | in_short;
++      hit_valid <= in_count;
+       hit_eof   <= in_eof;
+     end
+   end
