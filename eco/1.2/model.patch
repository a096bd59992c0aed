diff --git a/model/lsched_model_pkg.sv b/model/lsched_model_pkg.sv
index ed656a4..f54cd4e 100644
--- a/model/lsched_model_pkg.sv
+++ b/model/lsched_model_pkg.sv
@@ -57,9 +57,9 @@ package lsched_model_pkg;
     return x;
   endfunction
 
-  function automatic int mirror_sample(int j);
+  function automatic int mirror_sample(int j, int last = SAMPLES - 1);
     if (j < 0) return -j;
-    if (j > SAMPLES - 1) return 2 * (SAMPLES - 1) - j;
+    if (j > last) return 2 * last - j;
     return j;
   endfunction
 
@@ -70,35 +70,45 @@ package lsched_model_pkg;
   endfunction
 
   // Same-colour neighbours two columns away, mirrored at the ends
-  function automatic int defect_neighbour(int x, int step);
+  function automatic int defect_neighbour(int x, int step, int last = PIXELS - 1);
     int n;
     n = x + step;
-    if (n < 0 || n > PIXELS - 1) n = x - step;
+    if (n < 0 || n > last) n = x - step;
     return n;
   endfunction
 
-  function automatic void port_pixel_path(input pixel_line_t raw, input int y, input receiver_cfg_t cfg,
-                                          output pixel_line_t filtered);
+  // A line of any length, given in cycles at the pins. Only the first 480 cycles of a long line are taken, and
+  // a line of one or two cycles leaves the defect stage unfiltered. Returns the number of pixels in the result.
+  function automatic int port_line_path(input pixel_line_t raw, input int cycles, input int y,
+                                        input receiver_cfg_t cfg, output pixel_line_t filtered);
     int level [PIXELS];
     int corrected [PIXELS];
+    int slots;
+    int length;
+    int last_sample;
     int threshold;
     int a;
     int b;
     int p;
     int sum;
 
+    slots = (cycles < PIXELS / 4) ? cycles : PIXELS / 4;
+    length = 4 * slots;
+    last_sample = length / 2 - 1;
+    for (int x = 0; x < PIXELS; x++) filtered[x] = '0;
+
     // black level
-    for (int x = 0; x < PIXELS; x++) begin
+    for (int x = 0; x < length; x++) begin
       level[x] = int'(raw[x]) - black_offset(cfg, y, x);
       if (level[x] < 0) level[x] = 0;
     end
 
     // defect correction
     threshold = int'(cfg.defect[11:0]);
-    for (int x = 0; x < PIXELS; x++) begin
+    for (int x = 0; x < length; x++) begin
       p = level[x];
-      a = level[defect_neighbour(x, -2)];
-      b = level[defect_neighbour(x, 2)];
+      a = level[defect_neighbour(x, -2, length - 1)];
+      b = level[defect_neighbour(x, 2, length - 1)];
       corrected[x] = p;
       if (cfg.ctrl[2]) begin
         if ((p > a + threshold && p > b + threshold) || (p + threshold < a && p + threshold < b)) begin
@@ -108,25 +118,31 @@ package lsched_model_pkg;
     end
 
     // pre-filter on same-colour samples
-    for (int x = 0; x < PIXELS; x++) begin
-      if (cfg.ctrl[1]) begin
+    for (int x = 0; x < length; x++) begin
+      if (cfg.ctrl[1] || slots < 3) begin
         filtered[x] = 12'(corrected[x]);
       end else begin
         int q;
         int j;
         q = x % 2;
         j = x / 2;
-        sum = corrected[2 * mirror_sample(j - 4) + q]
-            - 8 * corrected[2 * mirror_sample(j - 2) + q]
-            + 16 * corrected[2 * mirror_sample(j - 1) + q]
+        sum = corrected[2 * mirror_sample(j - 4, last_sample) + q]
+            - 8 * corrected[2 * mirror_sample(j - 2, last_sample) + q]
+            + 16 * corrected[2 * mirror_sample(j - 1, last_sample) + q]
             + 46 * corrected[2 * j + q]
-            + 16 * corrected[2 * mirror_sample(j + 1) + q]
-            - 8 * corrected[2 * mirror_sample(j + 2) + q]
-            + corrected[2 * mirror_sample(j + 4) + q]
+            + 16 * corrected[2 * mirror_sample(j + 1, last_sample) + q]
+            - 8 * corrected[2 * mirror_sample(j + 2, last_sample) + q]
+            + corrected[2 * mirror_sample(j + 4, last_sample) + q]
             + 32;
         filtered[x] = 12'(clamp_pixel(sum >>> 6));
       end
     end
+    return length;
+  endfunction
+
+  function automatic void port_pixel_path(input pixel_line_t raw, input int y, input receiver_cfg_t cfg,
+                                          output pixel_line_t filtered);
+    void'(port_line_path(raw, PIXELS / 4, y, cfg, filtered));
   endfunction
 
   function automatic int histogram_bin(int value, int bin_count);
@@ -176,6 +192,7 @@ package lsched_model_pkg;
     int serial;            // order of arrival at the camera pins
     int frame;             // port frame number, 0 to 15
     int line;              // line number in the frame, FLUSH_LINE for a flush
+    int cycles;            // line valid cycles at the pins
     int fate;
     bit bad;               // a drop would count in DROPS.BAD, else DROPS.FULL
     bit count_uncertain;   // a reset at the line's start may leave it uncounted
@@ -326,7 +343,8 @@ package lsched_model_pkg;
         if (valid && !after_flush && !lost_flag && newest.frame == request.frame) begin
           above = above_in_history();
           if (above == null) above = newest;
-          plan = plan_row(above, above, shadow);
+          // A flush never copies the shadow settings, so the row keeps the active ones
+          plan = plan_row(above, above, active);
           rows++;
         end else begin
           lost_max++;
@@ -341,12 +359,13 @@ package lsched_model_pkg;
 
       // A flush already sent the last row, and the pass after it only refills the history
       if (after_flush) begin
-        if (!(valid && !lost_flag && request.line == 0 && request.frame == (newest.frame + 1) % 16)) begin
+        if (valid && !(!lost_flag && request.line == 0 && request.frame == (newest.frame + 1) % 16)) begin
           lost_min++;
           lost_max++;
         end
         older = null;
         newest = request;
+        valid = 1;
         after_flush = 0;
         return null;
       end
