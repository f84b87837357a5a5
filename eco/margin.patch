--- a/rtl/cmp_cdc.sv
+++ b/rtl/cmp_cdc.sv
@@ -1,6 +1,6 @@
 // Crossings between the core and the register bus: thresholds to clk, counter copies to hclk.
 module cmp_cdc #(
-  parameter logic [66:0] THRESHOLD_RESET = '0
+  parameter logic [68:0] THRESHOLD_RESET = '0
 ) (
   input  logic          clk,
   input  logic          core_reset_n,         // rst_n synchronized to clk
@@ -10,8 +10,8 @@
   input  logic          hresetn,
 
   // THRESHOLDS
-  input  logic [66:0]   bus_thresholds,
-  output logic [66:0]   core_thresholds,
+  input  logic [68:0]   bus_thresholds,
+  output logic [68:0]   core_thresholds,
   output logic          core_thresholds_changed,
   output logic          core_thresholds_valid,  // a copy has arrived since rst_n
 
@@ -47,7 +47,7 @@
   logic         threshold_acknowledge_bus;
   logic         threshold_start;
   logic         threshold_first;          // the first copy after a reset always counts as a change
-  logic [66:0]  threshold_held;
+  logic [68:0]  threshold_held;
   logic         threshold_held_changed;
   logic         threshold_request_core;
   logic         threshold_acknowledge;
--- a/rtl/cmp_dispatcher.sv
+++ b/rtl/cmp_dispatcher.sv
@@ -18,6 +18,7 @@
 
   // LEVEL DECISIONS
   input  logic [5:0][3:0]     decision,       // window in 3:2, level in 1:0, taken at binding
+  input  logic [1:0]          margin,         // lazy margin, taken at binding
 
   // ENGINE INPUT LINKS
   output logic [5:0]          in_valid,
@@ -357,7 +358,7 @@
         in_keep[e] <= link_keep[e];
       end
       if (bind_now && bind_choice[e]) begin
-        in_level[e] <= {2'b00, 2'b01, decision[e]};
+        in_level[e] <= {2'b00, margin, decision[e]};
       end
     end
   end
--- a/rtl/cmp_regs.sv
+++ b/rtl/cmp_regs.sv
@@ -5,7 +5,8 @@
   parameter logic [15:0] DEPTH_DEEP_RESET = 16'h0040,
   parameter logic [12:0] SIZE_POOR_RESET  = 13'h0F00,
   parameter logic [12:0] SIZE_GOOD_RESET  = 13'h0800,
-  parameter logic [5:0]  WINDOWS_RESET    = 6'h3C
+  parameter logic [5:0]  WINDOWS_RESET    = 6'h3C,
+  parameter logic [1:0]  MARGIN_RESET     = 2'h1
 ) (
   input  logic         hclk,
   input  logic         reset_n,
@@ -29,6 +30,7 @@
   output logic [12:0]  size_poor,
   output logic [12:0]  size_good,
   output logic [5:0]   windows,
+  output logic [1:0]   margin,
 
   // COUNTER COPIES
   input  logic [31:0]  blocks_fast,
@@ -48,6 +50,7 @@
   localparam logic [9:0] ADDRESS_SIZE_POOR     = 10'h004;
   localparam logic [9:0] ADDRESS_SIZE_GOOD     = 10'h005;
   localparam logic [9:0] ADDRESS_WINDOWS       = 10'h006;
+  localparam logic [9:0] ADDRESS_MARGIN        = 10'h007;
   localparam logic [9:0] ADDRESS_BLOCKS_FAST   = 10'h008;
   localparam logic [9:0] ADDRESS_BLOCKS_NORMAL = 10'h009;
   localparam logic [9:0] ADDRESS_BLOCKS_DEEP   = 10'h00A;
@@ -130,6 +133,11 @@
     end else if (!reset_n) begin
       windows <= WINDOWS_RESET;
     end
+    if (write_pending && (address == ADDRESS_MARGIN)) begin
+      margin <= 2'(merge(32'(margin), ahb_hwdata, lanes));
+    end else if (!reset_n) begin
+      margin <= MARGIN_RESET;
+    end
   end
 
   // READ DATA
@@ -142,6 +150,7 @@
       ADDRESS_SIZE_POOR:     read_value = 32'(size_poor);
       ADDRESS_SIZE_GOOD:     read_value = 32'(size_good);
       ADDRESS_WINDOWS:       read_value = 32'(windows);
+      ADDRESS_MARGIN:        read_value = 32'(margin);
       ADDRESS_BLOCKS_FAST:   read_value = blocks_fast;
       ADDRESS_BLOCKS_NORMAL: read_value = blocks_normal;
       ADDRESS_BLOCKS_DEEP:   read_value = blocks_deep;
--- a/rtl/esterhazy_cmp.sv
+++ b/rtl/esterhazy_cmp.sv
@@ -51,8 +51,9 @@
   localparam logic [12:0] SIZE_POOR_RESET  = 13'h0F00;
   localparam logic [12:0] SIZE_GOOD_RESET  = 13'h0800;
   localparam logic [5:0]  WINDOWS_RESET    = 6'h3C;
+  localparam logic [1:0]  MARGIN_RESET     = 2'h1;
 
-  localparam logic [66:0] THRESHOLD_RESET = {WINDOWS_RESET, SIZE_GOOD_RESET, SIZE_POOR_RESET,
+  localparam logic [68:0] THRESHOLD_RESET = {MARGIN_RESET, WINDOWS_RESET, SIZE_GOOD_RESET, SIZE_POOR_RESET,
                                              DEPTH_DEEP_RESET, DEPTH_FAST_RESET, CONTROL_RESET};
 
   // RESETS
@@ -109,7 +110,8 @@
   logic [12:0]  bus_size_poor;
   logic [12:0]  bus_size_good;
   logic [5:0]   bus_windows;
-  logic [66:0]  core_thresholds;
+  logic [1:0]   bus_margin;
+  logic [68:0]  core_thresholds;
   logic         core_thresholds_changed;
   logic         core_thresholds_valid;
 
@@ -170,6 +172,7 @@
     .thresholds_valid (core_thresholds_valid),
     .credit           (s_axis_credit),
     .decision         (decision),
+    .margin           (core_thresholds[68:67]),
     .in_valid         (in_valid),
     .in_data          (in_data),
     .in_keep          (in_keep),
@@ -230,7 +233,8 @@
     .DEPTH_DEEP_RESET (DEPTH_DEEP_RESET),
     .SIZE_POOR_RESET  (SIZE_POOR_RESET),
     .SIZE_GOOD_RESET  (SIZE_GOOD_RESET),
-    .WINDOWS_RESET    (WINDOWS_RESET)
+    .WINDOWS_RESET    (WINDOWS_RESET),
+    .MARGIN_RESET     (MARGIN_RESET)
   ) u_regs (
     .hclk          (hclk),
     .reset_n       (bus_reset_n),
@@ -250,6 +254,7 @@
     .size_poor     (bus_size_poor),
     .size_good     (bus_size_good),
     .windows       (bus_windows),
+    .margin        (bus_margin),
     .blocks_fast   (bus_counters[31:0]),
     .blocks_normal (bus_counters[63:32]),
     .blocks_deep   (bus_counters[95:64]),
@@ -267,7 +272,7 @@
     .bus_reset_n             (bus_reset_n),
     .rst_n                   (rst_n),
     .hresetn                 (hresetn),
-    .bus_thresholds          ({bus_windows, bus_size_good, bus_size_poor, bus_depth_deep, bus_depth_fast, bus_control}),
+    .bus_thresholds          ({bus_margin, bus_windows, bus_size_good, bus_size_poor, bus_depth_deep, bus_depth_fast, bus_control}),
     .core_thresholds         (core_thresholds),
     .core_thresholds_changed (core_thresholds_changed),
     .core_thresholds_valid   (core_thresholds_valid),
--- a/rtl/lz4_compare.sv
+++ b/rtl/lz4_compare.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        reset_n,
   input  logic [1:0]  block_level,
+  input  logic [1:0]  block_margin,         // 1 to 3
   input  logic        crossbar_valid,
   input  logic        crossbar_second,
   input  logic        crossbar_final,
@@ -31,7 +32,6 @@
   output logic [11:0] candidate_offset [8]
 );
 
-  localparam logic [2:0] MARGIN = 3'd1;
   localparam logic [2:0] NEVER = 3'd7;       // no length reaches it, so the fast level never defers
 
   // WINDOW
@@ -98,6 +98,7 @@
   logic [2:0]  lane_reach [8];
   logic [7:0]  longer_way1;
   logic [2:0]  length [8];
+  logic [3:0]  threshold [8];
   logic [2:0]  defer [8];
   logic [11:0] offset [8];
 
@@ -116,7 +117,10 @@
       end else begin
         length[i] = 3'd0;
       end
-      defer[i] = both_ways ? length[i] + MARGIN : NEVER;
+      // A lane without a candidate never selects, so its threshold is formed as for 4 bytes.
+      // Lengths saturate at 6, and a threshold of 7 or more is never reached.
+      threshold[i] = 4'(length[i] | 3'd4) + 4'(block_margin);
+      defer[i] = (both_ways && !threshold[i][3]) ? threshold[i][2:0] : NEVER;
       offset[i] = longer_way1[i] ? distance[i][1] : distance[i][0];
     end
   end
--- a/rtl/lz4_engine.sv
+++ b/rtl/lz4_engine.sv
@@ -66,6 +66,7 @@
   logic [47:0] issue_next;
   logic [1:0]  block_level;
   logic [1:0]  block_window;
+  logic [1:0]  block_margin;
   logic [3:0]  block_tag;
 
   lz4_input u_input (
@@ -77,7 +78,7 @@
     .in_data         (in_data),
     .in_keep         (in_keep),
     .in_last         (in_last),
-    .in_level        (in_level[3:0]),
+    .in_level        (in_level[5:0]),
     .in_ready        (in_ready),
     .tail_ready      (tail_ready),
     .lane_sent       (lane_sent),
@@ -96,6 +97,7 @@
     .issue_next      (issue_next),
     .block_level     (block_level),
     .block_window    (block_window),
+    .block_margin    (block_margin),
     .block_tag       (block_tag)
   );
 
@@ -315,6 +317,7 @@
     .clk              (front_clk),
     .reset_n          (reset_n),
     .block_level      (block_level),
+    .block_margin     (block_margin),
     .crossbar_valid   (crossbar_valid),
     .crossbar_second  (crossbar_second),
     .crossbar_final   (crossbar_final),
--- a/rtl/lz4_input.sv
+++ b/rtl/lz4_input.sv
@@ -8,7 +8,7 @@
   input  logic [63:0] in_data,
   input  logic [7:0]  in_keep,
   input  logic        in_last,
-  input  logic [3:0]  in_level,           // window and level; the margin bits are not read
+  input  logic [5:0]  in_level,           // margin, window and level
   output logic        in_ready,
   input  logic        tail_ready,
   input  logic [1:0]  lane_sent,          // a lane's out_last word leaves the engine
@@ -27,6 +27,7 @@
   output logic [47:0] issue_next,
   output logic [1:0]  block_level,
   output logic [1:0]  block_window,
+  output logic [1:0]  block_margin,       // 1 to 3
   output logic [3:0]  block_tag
 );
 
@@ -42,7 +43,7 @@
   // run empty once every four words.
   logic [63:0] fifo_data [FIFO_WORDS];
   logic [7:0]  fifo_keep [FIFO_WORDS];
-  logic [3:0]  fifo_level [FIFO_WORDS];
+  logic [5:0]  fifo_level [FIFO_WORDS];
   logic [FIFO_WORDS-1:0] fifo_last;
   logic [FIFO_WORDS-1:0] fifo_valid;
   logic [2:0]  write_pointer;
@@ -56,7 +57,7 @@
     logic        entry_clk;
     logic [63:0] entry_data;
     logic [7:0]  entry_keep;
-    logic [3:0]  entry_level;
+    logic [5:0]  entry_level;
     logic        entry_last;
 
     cmp_clock_gate u_entry_gate (
@@ -112,7 +113,7 @@
   logic        hold_last;
   logic [63:0] hold_data;
   logic [7:0]  hold_keep;
-  logic [3:0]  hold_level;
+  logic [5:0]  hold_level;
   logic        hold_free;
 
   logic hold_clk;
@@ -201,11 +202,13 @@
       beat_number <= '0;
       block_level <= '0;
       block_window <= '0;
+      block_margin <= 2'd1;
       block_tag <= '0;
     end else begin
       if (issue_round && first_pending) begin
         block_level <= hold_level[1:0];
         block_window <= hold_level[3:2];
+        block_margin <= (hold_level[5:4] == 2'd0) ? 2'd1 : hold_level[5:4];
         block_tag <= (block_tag == 4'd15) ? 4'd1 : block_tag + 4'd1;
       end
       if (issue_round && deep) begin
