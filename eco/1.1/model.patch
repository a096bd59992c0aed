diff --git a/model/lsched_model_pkg.sv b/model/lsched_model_pkg.sv
index d5ed199..ed656a4 100644
--- a/model/lsched_model_pkg.sv
+++ b/model/lsched_model_pkg.sv
@@ -375,4 +375,60 @@ package lsched_model_pkg;
     endfunction
   endclass
 
+  // LATE GRANTS
+  localparam int SLACK_BITS = 24;
+  localparam bit [31:0] IRQ_FRAME = 32'h000000FF;
+  localparam bit [31:0] IRQ_DROP = 32'h0000FF00;
+  localparam bit [31:0] IRQ_LINK = 32'h00010000;
+  localparam bit [31:0] IRQ_LATE = 32'hFF000000;
+  localparam bit [31:0] IRQ_FIELDS = IRQ_FRAME | IRQ_DROP | IRQ_LINK | IRQ_LATE;
+
+  // The time base and the stamp wrap at 24 bits, so the slack is read from the low 24 bits of the sum
+  function automatic int grant_slack(int stamp, int offset, int now);
+    bit [SLACK_BITS-1:0] sum;
+    sum = SLACK_BITS'(stamp + offset - now);
+    return int'($signed(sum));
+  endfunction
+
+  function automatic bit [31:0] late_bit(int camera);
+    return 32'h1 << (24 + camera);
+  endfunction
+
+  // LATE bit of one grant
+  function automatic bit [31:0] grant_late_bits(int camera, int stamp, int offset, int now);
+    return (grant_slack(stamp, offset, now) < 0) ? late_bit(camera) : 32'h0;
+  endfunction
+
+  // interrupt registers
+  class irq_registers;
+    bit [31:0] status;
+    bit [31:0] enable;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      status = '0;
+      enable = '0;
+    endfunction
+
+    function void take_events(bit [31:0] events);
+      status |= events & IRQ_FIELDS;
+    endfunction
+
+    // set wins over clear
+    function void write_status(bit [31:0] data, bit [31:0] events = '0);
+      status = (status & ~(data & IRQ_FIELDS)) | (events & IRQ_FIELDS);
+    endfunction
+
+    function void write_enable(bit [31:0] data);
+      enable = data & IRQ_FIELDS;
+    endfunction
+
+    function bit level();
+      return (status & enable) != 0;
+    endfunction
+  endclass
+
 endpackage
