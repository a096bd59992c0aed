diff --git a/rtl/port/lsched_port.sv b/rtl/port/lsched_port.sv
index 2323e33..ac2b057 100644
--- a/rtl/port/lsched_port.sv
+++ b/rtl/port/lsched_port.sv
@@ -177,8 +177,10 @@ module lsched_port #(
   logic            filter_valid;
   logic            filter_first;
   logic            filter_count;
+  logic            filter_short;
   logic [SIDE-1:0] filter_side;
   logic [47:0]     filter_data;
+  logic [47:0]     filter_plain;
 
   port_filter #(.SIDE(SIDE)) u_filter (
     .clk       (rx_clk),
@@ -192,8 +194,10 @@ module lsched_port #(
     .out_valid (filter_valid),
     .out_first (filter_first),
     .out_count (filter_count),
+    .out_short (filter_short),
     .out_side  (filter_side),
-    .out_data  (filter_data)
+    .out_data  (filter_data),
+    .out_plain (filter_plain)
   );
 
   logic        filter_eof;
@@ -267,7 +271,9 @@ module lsched_port #(
     .rx_keep_rst_n   (rx_keep_rst_n),
     .test_mode       (test_mode),
     .in_count        (filter_count),
+    .in_short        (filter_short),
     .in_data         (filter_data),
+    .in_plain        (filter_plain),
     .in_eof          (filter_eof),
     .in_frame        (filter_frame),
     .clk             (clk_core),
diff --git a/rtl/port/port_filter.sv b/rtl/port/port_filter.sv
index d369446..6fbe62a 100644
--- a/rtl/port/port_filter.sv
+++ b/rtl/port/port_filter.sv
@@ -12,9 +12,11 @@ module port_filter #(
   input  logic            in_bypass,    // filter bypass of the frame at the input
   output logic            out_valid,
   output logic            out_first,
-  output logic            out_count,    // the pixels go into the histogram
+  output logic            out_count,    // the filtered pixels go into the histogram
+  output logic            out_short,    // the unfiltered pixels go into the histogram
   output logic [SIDE-1:0] out_side,
-  output logic [47:0]     out_data
+  output logic [47:0]     out_data,
+  output logic [47:0]     out_plain     // the slot of out_data before the filter
 );
 
   // WINDOW
@@ -149,7 +151,7 @@ module port_filter #(
 
   // SHORT LINES
   // A line of fewer than three slots has nothing to mirror from. It is dropped
-  // as bad later, and its pixels are kept out of the histogram here.
+  // as bad later, and the histogram takes its pixels unfiltered.
   logic tiny;
   logic tiny_line;
 
@@ -169,11 +171,13 @@ module port_filter #(
       out_valid <= 1'b0;
       out_first <= 1'b0;
       out_count <= 1'b0;
+      out_short <= 1'b0;
       out_side  <= '0;
     end else begin
       out_valid <= centre_valid;
       out_first <= centre_first;
       out_count <= centre_valid & ~(centre_first ? tiny : tiny_line);
+      out_short <= centre_valid & (centre_first ? tiny : tiny_line);
       out_side  <= centre_side;
     end
   end
@@ -182,4 +186,7 @@ module port_filter #(
     out_data <= filtered;
   end
 
+  // The window register behind the centre holds the slot of out_data as it came in.
+  assign out_plain = before_data;
+
 endmodule
diff --git a/rtl/port/port_hist.sv b/rtl/port/port_hist.sv
index 63684e4..c398574 100644
--- a/rtl/port/port_hist.sv
+++ b/rtl/port/port_hist.sv
@@ -7,8 +7,10 @@ module port_hist #(
   input  logic        rx_rst_n,         // receiver reset: clears the counting bank
   input  logic        rx_keep_rst_n,    // core reset on rx_clk: clears everything
   input  logic        test_mode,
-  input  logic        in_count,
+  input  logic        in_count,     // filtered pixels
+  input  logic        in_short,     // unfiltered pixels of a line of one or two slots
   input  logic [47:0] in_data,
+  input  logic [47:0] in_plain,
   input  logic        in_eof,
   input  logic [3:0]  in_frame,
   // core side
@@ -36,7 +38,7 @@ module port_hist #(
       hit_valid <= 1'b0;
       hit_eof   <= 1'b0;
     end else begin
-      hit_valid <= in_count;
+      hit_valid <= in_count | in_short;
       hit_eof   <= in_eof;
     end
   end
@@ -44,8 +46,10 @@ module port_hist #(
   always_ff @(posedge rx_clk) begin
     hit_frame <= in_frame;
     for (int k = 0; k < 4; k++) begin
+      logic [11:0] pixel;
       logic [19:0] product;
-      product    = 20'(in_data[12*k +: 12]) * 20'(HIST_BINS);
+      pixel      = in_short ? in_plain[12*k +: 12] : in_data[12*k +: 12];
+      product    = 20'(pixel) * 20'(HIST_BINS);
       hit_bin[k] <= product[18:12];
     end
   end
diff --git a/rtl/port/port_regs.sv b/rtl/port/port_regs.sv
index 59506ee..46d9482 100644
--- a/rtl/port/port_regs.sv
+++ b/rtl/port/port_regs.sv
@@ -44,6 +44,10 @@ module port_regs #(
   localparam logic [7:0] ADDR_DROPS     = 8'h06;
   localparam logic [7:0] ADDR_HIST_INFO = 8'h07;
 
+  // The copy of a receiver write starts 20 cycles after the write is taken, once its AHB data
+  // phase has ended in r1 and in r2.
+  localparam logic [4:0] HOLD_CYCLES = 5'd19;
+
   // PIN REGISTERS
   logic        req_pin;
   logic        write_pin;
@@ -69,7 +73,7 @@ module port_regs #(
   logic [23:0] black_0;                // phase 1, phase 0
   logic [23:0] black_1;                // phase 3, phase 2
   logic [11:0] threshold;
-  logic        settle;                 // a receiver write waits for its copy
+  logic        settle;                 // a receiver write's copy is held
   logic        hist_wait;
   logic        accept;
   logic        receiver_write;
@@ -124,10 +128,26 @@ module port_regs #(
     end
   end
 
+  // SETTINGS HOLD
+  logic [4:0] hold;
+  logic       hold_end;
+
+  assign hold_end = hold == 5'd1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold <= '0;
+    end else if (receiver_write) begin
+      hold <= HOLD_CYCLES;
+    end else if (hold != 5'd0) begin
+      hold <= hold - 5'd1;
+    end
+  end
+
   // SETTINGS CROSSING
   // A change is copied into held transfer registers and announced by a toggle.
   // The receiver takes the copy when the toggle arrives and answers with its
-  // own toggle. A write of a receiver setting ends only once its copy is taken.
+  // own toggle.
   logic [62:0] transfer;
   logic        transfer_toggle;
   logic        answer_toggle;
@@ -149,7 +169,7 @@ module port_regs #(
         transfer        <= {threshold, black_1, black_0, ctrl};
         transfer_toggle <= ~transfer_toggle;
       end
-      dirty <= receiver_write | (dirty & ~launch);
+      dirty <= hold_end | (dirty & ~launch);
     end
   end
 
@@ -216,11 +236,8 @@ module port_regs #(
       cfg_rdata  <= '0;
       if (accept) begin
         if (write_pin) begin
-          if (addr_pin[7:2] == 6'd0) begin
-            settle <= 1'b1;
-          end else begin
-            cfg_ack <= 1'b1;
-          end
+          settle  <= addr_pin[7:2] == 6'd0;
+          cfg_ack <= 1'b1;
         end else if (addr_pin[7]) begin
           hist_start <= 1'b1;
           hist_index <= addr_pin[6:0];
@@ -230,9 +247,8 @@ module port_regs #(
           cfg_rdata <= read_value;
         end
       end else if (settle) begin
-        if (idle & ~dirty) begin
-          settle  <= 1'b0;
-          cfg_ack <= 1'b1;
+        if (hold_end) begin
+          settle <= 1'b0;
         end
       end else if (hist_wait) begin
         if (hist_done) begin
diff --git a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
index 3c47e5a..262b58e 100644
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -39,7 +39,7 @@ module top_regs (
   input  logic [31:0]      port_rdata
 );
 
-  localparam logic [31:0] ID_VALUE         = 32'h4C53_0101;
+  localparam logic [31:0] ID_VALUE         = 32'h4C53_0102;
   localparam logic [23:0] DEADLINE_DEFAULT = 24'h00_2000;
 
   localparam logic [5:0] WORD_ID         = 6'h00;
