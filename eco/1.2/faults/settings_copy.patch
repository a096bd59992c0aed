deliberate test bug: port_regs of releases 1.0 and 1.1 again, which copies a receiver setting into the receiver before it acknowledges the write.

--- /dev/null
+++ b/eco/1.2/zz-settings_copy.patch
@@ -0,0 +1,85 @@
+--- a/rtl/port/port_regs.sv
++++ b/rtl/port/port_regs.sv
+@@ -44,10 +44,6 @@
+   localparam logic [7:0] ADDR_DROPS     = 8'h06;
+   localparam logic [7:0] ADDR_HIST_INFO = 8'h07;
+ 
+-  // The copy of a receiver write starts 20 cycles after the write is taken, once its AHB data
+-  // phase has ended in r1 and in r2.
+-  localparam logic [4:0] HOLD_CYCLES = 5'd19;
+-
+   // PIN REGISTERS
+   logic        req_pin;
+   logic        write_pin;
+@@ -73,7 +69,7 @@
+   logic [23:0] black_0;                // phase 1, phase 0
+   logic [23:0] black_1;                // phase 3, phase 2
+   logic [11:0] threshold;
+-  logic        settle;                 // a receiver write's copy is held
++  logic        settle;                 // a receiver write waits for its copy
+   logic        hist_wait;
+   logic        accept;
+   logic        receiver_write;
+@@ -128,26 +124,10 @@
+     end
+   end
+ 
+-  // SETTINGS HOLD
+-  logic [4:0] hold;
+-  logic       hold_end;
+-
+-  assign hold_end = hold == 5'd1;
+-
+-  always_ff @(posedge clk) begin
+-    if (!rst_n) begin
+-      hold <= '0;
+-    end else if (receiver_write) begin
+-      hold <= HOLD_CYCLES;
+-    end else if (hold != 5'd0) begin
+-      hold <= hold - 5'd1;
+-    end
+-  end
+-
+   // SETTINGS CROSSING
+   // A change is copied into held transfer registers and announced by a toggle.
+   // The receiver takes the copy when the toggle arrives and answers with its
+-  // own toggle.
++  // own toggle. A write of a receiver setting ends only once its copy is taken.
+   logic [62:0] transfer;
+   logic        transfer_toggle;
+   logic        answer_toggle;
+@@ -169,7 +149,7 @@
+         transfer        <= {threshold, black_1, black_0, ctrl};
+         transfer_toggle <= ~transfer_toggle;
+       end
+-      dirty <= hold_end | (dirty & ~launch);
++      dirty <= receiver_write | (dirty & ~launch);
+     end
+   end
+ 
+@@ -236,8 +216,11 @@
+       cfg_rdata  <= '0;
+       if (accept) begin
+         if (write_pin) begin
+-          settle  <= addr_pin[7:2] == 6'd0;
+-          cfg_ack <= 1'b1;
++          if (addr_pin[7:2] == 6'd0) begin
++            settle <= 1'b1;
++          end else begin
++            cfg_ack <= 1'b1;
++          end
+         end else if (addr_pin[7]) begin
+           hist_start <= 1'b1;
+           hist_index <= addr_pin[6:0];
+@@ -247,8 +230,9 @@
+           cfg_rdata <= read_value;
+         end
+       end else if (settle) begin
+-        if (hold_end) begin
+-          settle <= 1'b0;
++        if (idle & ~dirty) begin
++          settle  <= 1'b0;
++          cfg_ack <= 1'b1;
+         end
+       end else if (hist_wait) begin
+         if (hist_done) begin
