diff -ruN a/tb/cmp_tb_pkg.sv b/tb/cmp_tb_pkg.sv
--- a/tb/cmp_tb_pkg.sv
+++ b/tb/cmp_tb_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] ADDRESS_SIZE_POOR     = 12'h010;
   localparam logic [11:0] ADDRESS_SIZE_GOOD     = 12'h014;
   localparam logic [11:0] ADDRESS_WINDOWS       = 12'h018;
+  localparam logic [11:0] ADDRESS_MARGIN        = 12'h01C;
   localparam logic [11:0] ADDRESS_BLOCKS_FAST   = 12'h020;
   localparam logic [11:0] ADDRESS_BLOCKS_NORMAL = 12'h024;
   localparam logic [11:0] ADDRESS_BLOCKS_DEEP   = 12'h028;
@@ -65,6 +66,10 @@
         reset_value = 32'h0000_003C;
         writable = 32'h0000_003F;
       end
+      ADDRESS_MARGIN: begin
+        reset_value = 32'h0000_0001;
+        writable = 32'h0000_0003;
+      end
       ADDRESS_BLOCKS_FAST, ADDRESS_BLOCKS_NORMAL, ADDRESS_BLOCKS_DEEP,
       ADDRESS_IN_BYTES, ADDRESS_OUT_BYTES, ADDRESS_STALL_CYCLES: begin
       end
@@ -84,6 +89,7 @@
       ADDRESS_SIZE_POOR:     return "SIZE_POOR";
       ADDRESS_SIZE_GOOD:     return "SIZE_GOOD";
       ADDRESS_WINDOWS:       return "WINDOWS";
+      ADDRESS_MARGIN:        return "MARGIN";
       ADDRESS_BLOCKS_FAST:   return "BLOCKS_FAST";
       ADDRESS_BLOCKS_NORMAL: return "BLOCKS_NORMAL";
       ADDRESS_BLOCKS_DEEP:   return "BLOCKS_DEEP";
@@ -94,11 +100,12 @@
     endcase
   endfunction
 
-  function automatic logic [7:0] make_field(input int level, input int window_code);
+  function automatic logic [7:0] make_field(input int level, input int window_code, input int margin = 1);
     logic [7:0] field;
-    field = 8'h10;
+    field = 8'h00;
     field[1:0] = level[1:0];
     field[3:2] = window_code[1:0];
+    field[5:4] = margin[1:0];
     return field;
   endfunction
 
@@ -112,6 +119,7 @@
     logic [31:0] size_poor;
     logic [31:0] size_good;
     logic [31:0] windows;
+    logic [31:0] margin;
 
     function new();
       defaults();
@@ -124,6 +132,7 @@
       size_poor = 32'hF00;
       size_good = 32'h800;
       windows = 32'h3C;
+      margin = 32'h1;
     endfunction
 
     function void write(input logic [11:0] address, input logic [31:0] value);
@@ -134,6 +143,7 @@
         ADDRESS_SIZE_POOR:  size_poor = value & 32'h1FFF;
         ADDRESS_SIZE_GOOD:  size_good = value & 32'h1FFF;
         ADDRESS_WINDOWS:    windows = value & 32'h3F;
+        ADDRESS_MARGIN:     margin = value & 32'h3;
         default: ;
       endcase
     endfunction
@@ -147,6 +157,7 @@
         ADDRESS_SIZE_POOR:  return size_poor;
         ADDRESS_SIZE_GOOD:  return size_good;
         ADDRESS_WINDOWS:    return windows;
+        ADDRESS_MARGIN:     return margin;
         default:            return 32'h0;
       endcase
     endfunction
@@ -165,7 +176,7 @@
     endfunction
 
     function logic [7:0] field(input int level);
-      return make_field(level, int'(windows[2 * level +: 2]));
+      return make_field(level, int'(windows[2 * level +: 2]), int'(margin));
     endfunction
 
     // Every level field that some last size could give at this depth
@@ -402,13 +413,16 @@
     cmp_expected entries[$];
     int          first[longint unsigned];
 
-    // levels 2 and 3 are both deep
+    // levels 2 and 3 are both deep, and margins 0 and 1 are the same
     static function logic [7:0] canonical(input logic [7:0] field);
       logic [7:0] result;
       result = field;
       if (result[1:0] == 2'd3) begin
         result[1:0] = 2'd2;
       end
+      if (result[5:4] == 2'd0) begin
+        result[5:4] = 2'd1;
+      end
       return result;
     endfunction
 
diff -ruN a/tb/esterhazy_cmp_tb.sv b/tb/esterhazy_cmp_tb.sv
--- a/tb/esterhazy_cmp_tb.sv
+++ b/tb/esterhazy_cmp_tb.sv
@@ -1022,6 +1022,7 @@
     ahb_expect(ADDRESS_SIZE_POOR, 32'hF00, "after rst_n");
     ahb_expect(ADDRESS_SIZE_GOOD, 32'h800, "after rst_n");
     ahb_expect(ADDRESS_WINDOWS, 32'h3C, "after rst_n");
+    ahb_expect(ADDRESS_MARGIN, 32'h1, "after rst_n");
 
     // DEPTH_FAST written during the reset: depth 0x100 gives fast
     allow_levels(1'b1, 1'b0, 1'b0);
@@ -1114,6 +1115,7 @@
     ahb_expect(ADDRESS_SIZE_POOR, 32'hF00, "after hresetn");
     ahb_expect(ADDRESS_SIZE_GOOD, 32'h800, "after hresetn");
     ahb_expect(ADDRESS_WINDOWS, 32'h3C, "after hresetn");
+    ahb_expect(ADDRESS_MARGIN, 32'h1, "after hresetn");
     settings.defaults();
 
     // blocks that start a round trip after the release get the defaults: normal at depth 0x100
@@ -1633,11 +1635,11 @@
     int          counted[4] = '{0, 1, 3, 6};
     max_cycles = 30000;
     rw = '{ADDRESS_CONTROL, ADDRESS_DEPTH_FAST, ADDRESS_DEPTH_DEEP, ADDRESS_SIZE_POOR, ADDRESS_SIZE_GOOD,
-           ADDRESS_WINDOWS};
+           ADDRESS_WINDOWS, ADDRESS_MARGIN};
     all = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_DEPTH_FAST, ADDRESS_DEPTH_DEEP, ADDRESS_SIZE_POOR,
             ADDRESS_SIZE_GOOD, ADDRESS_WINDOWS, ADDRESS_BLOCKS_FAST, ADDRESS_BLOCKS_NORMAL, ADDRESS_BLOCKS_DEEP,
-            ADDRESS_IN_BYTES, ADDRESS_OUT_BYTES, ADDRESS_STALL_CYCLES};
-    unmapped = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h804, 12'hFFC};
+            ADDRESS_IN_BYTES, ADDRESS_OUT_BYTES, ADDRESS_STALL_CYCLES, ADDRESS_MARGIN};
+    unmapped = '{12'h044, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h804, 12'hFFC};
 
     // reset values
     foreach (all[i]) begin
@@ -1784,6 +1786,7 @@
     ahb_write(ADDRESS_SIZE_POOR, 32'hF00);
     ahb_write(ADDRESS_SIZE_GOOD, 32'h800);
     ahb_write(ADDRESS_WINDOWS, 32'h3C);
+    ahb_write(ADDRESS_MARGIN, 32'h1);
   endtask
 
   // LEVELS: the decision of every block, one block at a time on the first idle engine
@@ -2040,6 +2043,268 @@
     $display("NOTE timing: %0d transfers at the reference's cycles", timing_events.size());
   endtask
 
+  // MARGIN: the lazy margin that each block is bound with, across writes and both resets
+
+  // ROUND_TRIP_HCLK in cycles of clk
+  function automatic longint round_trip_cycles();
+    return longint'(ROUND_TRIP_HCLK * 2.5 / period_ns) + 1;
+  endfunction
+
+  vector_set margin_blocks;
+
+  function automatic logic [7:0] margin_field(input int margin);
+    return make_field(LEVEL_NORMAL, int'(settings.windows[2 * LEVEL_NORMAL +: 2]), margin);
+  endfunction
+
+  // The margin_top set holds the same blocks at margins 1, 2 and 3, one block to a slot
+  task automatic queue_margin_round();
+    for (int k = 0; k < margin_blocks.blocks.size() / 3; k++) begin
+      void'(sender.add_block(k % SLOTS, margin_blocks.input_bytes(k), 1'b1));
+    end
+  endtask
+
+  function automatic void allow_margins(input int low, input int high);
+    board.allowed_fields.delete();
+    for (int margin = low; margin <= high; margin++) begin
+      board.allowed_fields.push_back(margin_field(margin));
+    end
+  endfunction
+
+  task automatic wait_finished_blocks(input int count);
+    longint start;
+    start = cycle;
+    while (board.finished.size() < count) begin
+      @(posedge clk);
+      if (cycle > start + 4000) begin
+        board.error($sformatf("only %0d of %0d blocks finished within 4000 cycles", board.finished.size(), count));
+        end_test();
+      end
+    end
+  endtask
+
+  // Every block finished from `first` on must equal the model at the margin the core held when it
+  // was bound: `old_margin` for a block bound before cycle `change` (its first beat left the slot
+  // buffer), `new_margin` for a block whose first beat was accepted after cycle `settled`. A block
+  // in between may have any margin that the scoreboard allows.
+  task automatic check_margins(input string what, input int first, input int old_margin, input longint change,
+                               input int new_margin, input longint settled, input bit straddles);
+    cmp_block    block;
+    byte_queue_t expected;
+    int          margin;
+    int          early;
+    int          late;
+    int          middle;
+    early = 0;
+    late = 0;
+    middle = 0;
+    for (int i = first; i < board.finished.size(); i++) begin
+      block = board.finished[i];
+      if (block.matched_level < 0) begin
+        board.error($sformatf("%s: %s was not compared with the model", what, board.block_name(block)));
+        continue;
+      end
+      if ((block.bound_cycle >= 0) && (block.bound_cycle < change)) begin
+        margin = old_margin;
+        early++;
+      end else if (block.first_cycle > settled) begin
+        margin = new_margin;
+        late++;
+      end else begin
+        middle++;
+        continue;
+      end
+      if (!reference.lookup(block.data, margin_field(margin), expected)) begin
+        board.error($sformatf("%s: no model output for %s at margin %0d", what, board.block_name(block), margin));
+      end else if (first_difference(expected, block.compressed) >= 0) begin
+        board.error($sformatf("%s: %s (bound at cycle %0d, first beat at %0d) differs from the model at margin %0d; it matches level field 0x%02h",
+                              what, board.block_name(block), block.bound_cycle, block.first_cycle, margin,
+                              block.matched_field));
+      end
+    end
+    $display("NOTE %s: %0d blocks bound before cycle %0d, %0d started after cycle %0d, %0d in between", what,
+             early, change, late, settled, middle);
+    if (straddles && ((early == 0) || (late == 0))) begin
+      board.error($sformatf("%s: the blocks do not straddle the change", what));
+    end
+  endtask
+
+  task automatic test_margin();
+    cmp_ahb_op first;
+    int        first_block;
+    longint    change;
+    longint    settled;
+    longint    release_edge;
+    longint    release_cycle;
+    longint    write_cycle;
+    int        bound_early;
+    byte_queue_t expected;
+    max_cycles = 30000;
+    margin_blocks = load_set("margin_top");
+    if (margin_blocks == null) begin
+      return;
+    end
+    ahb_expect(ADDRESS_MARGIN, 32'h1, "after reset");
+
+    // the normal level for every block, so that the lazy rule applies
+    ahb_write(ADDRESS_CONTROL, 32'h3);
+
+    // each margin alone
+    for (int margin = 1; margin <= 3; margin++) begin
+      ahb_write(ADDRESS_MARGIN, 32'(margin));
+      wait_round_trip();
+      allow_margins(margin, margin);
+      first_block = board.finished.size();
+      queue_margin_round();
+      wait_drained(4000);
+      check_margins($sformatf("margin %0d", margin), first_block, margin, 0, margin, 0, 1'b0);
+    end
+
+    // a write in mid-traffic reaches the blocks bound after it; a block bound before keeps its margin
+    ahb_write(ADDRESS_MARGIN, 32'h2);
+    wait_round_trip();
+    allow_margins(1, 3);
+    first_block = board.finished.size();
+    queue_margin_round();
+    queue_margin_round();
+    wait_cycles(150);
+    ahb_write(ADDRESS_MARGIN, 32'h3);
+    change = cycle;
+    wait_drained(8000);
+    check_margins("MARGIN written in mid-traffic", first_block, 2, change, 3, change + round_trip_cycles(), 1'b1);
+
+    // hresetn alone in mid-traffic: MARGIN returns to 1 and reaches the core within a round trip
+    first_block = board.finished.size();
+    queue_margin_round();
+    queue_margin_round();
+    wait_cycles(150);
+    @(posedge hclk);
+    #(0.4);
+    hresetn = 1'b0;
+    change = cycle;
+    wait_hclk(8);
+    #(0.3);
+    hresetn = 1'b1;
+    settled = cycle + round_trip_cycles();
+    settings.defaults();
+    ahb_expect(ADDRESS_MARGIN, 32'h1, "after hresetn in mid-traffic");
+    wait_drained(8000);
+    check_margins("hresetn in mid-traffic", first_block, 3, change, 1, settled, 1'b1);
+
+    // a write in the first cycle after hresetn ends
+    ahb_write(ADDRESS_CONTROL, 32'h3);
+    ahb_write(ADDRESS_MARGIN, 32'h3);
+    wait_round_trip();
+    first_block = board.finished.size();
+    queue_margin_round();
+    queue_margin_round();
+    wait_cycles(150);
+    @(posedge hclk);
+    #(0.4);
+    hresetn = 1'b0;
+    change = cycle;
+    first = new(1'b1, ADDRESS_MARGIN, 3'd2, 32'h2);
+    master.queue.push_back(first);
+    wait_hclk(8);
+    #(0.3);
+    hresetn = 1'b1;
+    while (!first.done) begin
+      @(posedge hclk);
+    end
+    settled = cycle + round_trip_cycles();
+    settings.defaults();
+    settings.write(ADDRESS_MARGIN, 32'h2);
+    if (first.address_cycle != hreset_release_edge + 1) begin
+      board.error($sformatf("the MARGIN write after hresetn took its address phase at hclk edge %0d, not %0d",
+                            first.address_cycle, hreset_release_edge + 1));
+    end
+    ahb_expect(ADDRESS_MARGIN, 32'h2, "after a write in the first cycle after hresetn");
+    wait_drained(8000);
+    check_margins("MARGIN written in the first cycle after hresetn", first_block, 3, change, 2, settled, 1'b1);
+
+    // rst_n alone in mid-traffic: MARGIN keeps its value, and the blocks after the reset get it.
+    // After the reset every engine is idle, so a block is bound as soon as its first beat is in
+    // its slot buffer, while the engines clear their dictionaries with in_ready low. A write made
+    // then reaches the core before those blocks' first words leave, and must not change them.
+    ahb_write(ADDRESS_CONTROL, 32'h3);
+    ahb_write(ADDRESS_MARGIN, 32'h3);
+    wait_round_trip();
+    first_block = board.finished.size();
+    queue_margin_round();
+    queue_margin_round();
+    wait_finished_blocks(first_block + 2);
+    change = cycle;
+    core_reset_pulse(40);
+    release_cycle = cycle;
+    wait_for_tready();
+    while (board.pending.size() < SLOTS) begin
+      @(posedge clk);
+    end
+    wait_cycles(16);
+    ahb_expect(ADDRESS_MARGIN, 32'h3, "after rst_n in mid-traffic");
+    write_cycle = cycle;
+    ahb_write(ADDRESS_MARGIN, 32'h2);
+    settled = cycle + round_trip_cycles();
+    wait_drained(8000);
+    check_margins("rst_n in mid-traffic", first_block, 3, change, 2, settled, 1'b1);
+    bound_early = 0;
+    foreach (board.finished[i]) begin
+      if ((i >= first_block) && (board.finished[i].first_cycle > release_cycle)
+          && (board.finished[i].first_cycle < write_cycle)) begin
+        bound_early++;
+        if (board.finished[i].bound_cycle - 8 <= settled) begin
+          board.error($sformatf("%s left its first word at cycle %0d, before MARGIN's new value had surely reached the core at cycle %0d",
+                                board.block_name(board.finished[i]), board.finished[i].bound_cycle - 8, settled));
+        end
+        if (!reference.lookup(board.finished[i].data, margin_field(3), expected)
+            || (first_difference(expected, board.finished[i].compressed) >= 0)) begin
+          board.error($sformatf("%s was bound before MARGIN was written, but differs from the model at margin 3",
+                                board.block_name(board.finished[i])));
+        end
+      end
+    end
+    if (bound_early != SLOTS) begin
+      board.error($sformatf("%0d blocks were bound during the dictionary clear, expected %0d", bound_early, SLOTS));
+    end
+
+    // a write in the first cycle after rst_n ends: the write's address phase is driven before the
+    // release and taken at the first hclk edge after it
+    first_block = board.finished.size();
+    queue_margin_round();
+    queue_margin_round();
+    wait_finished_blocks(first_block + 2);
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    core_reset_window = 1'b1;
+    protocol_error = 1'b0;
+    board.flush();
+    change = cycle;
+    $display("NOTE rst_n asserted at cycle %0d", cycle);
+    wait_cycles(40);
+    first = new(1'b1, ADDRESS_MARGIN, 3'd2, 32'h3);
+    @(posedge hclk);
+    #(0.1);
+    master.queue.push_back(first);
+    @(posedge hclk);
+    #(0.3);
+    rst_n = 1'b1;
+    release_edge = hcycle;
+    $display("NOTE rst_n released after hclk edge %0d (cycle %0d)", hcycle, cycle);
+    while (!first.done) begin
+      @(posedge hclk);
+    end
+    settled = cycle + round_trip_cycles();
+    settings.write(ADDRESS_MARGIN, 32'h3);
+    if (first.address_cycle != release_edge + 1) begin
+      board.error($sformatf("the MARGIN write after rst_n took its address phase at hclk edge %0d, not %0d",
+                            first.address_cycle, release_edge + 1));
+    end
+    wait_for_tready();
+    wait_drained(8000);
+    ahb_expect(ADDRESS_MARGIN, 32'h3, "after a write in the first cycle after rst_n");
+    check_margins("MARGIN written in the first cycle after rst_n", first_block, 2, change, 3, settled, 1'b1);
+  endtask
+
   // MUTANTS LEFT STANDING
   //
   // The test input of a clock gate stuck at 0. The gate's enable is the OR of its functional
@@ -2088,6 +2353,7 @@
       "regs":       test_regs();
       "levels":     test_levels();
       "timing":     test_timing();
+      "margin":     test_margin();
       default: begin
         board.error($sformatf("unknown test %s", test_name));
       end
diff -ruN a/tb/lz4_engine_tb.sv b/tb/lz4_engine_tb.sv
--- a/tb/lz4_engine_tb.sv
+++ b/tb/lz4_engine_tb.sv
@@ -1221,7 +1221,7 @@
         finish_blocks();
       end
       "margin": begin
-        queue_set("margin_base");
+        queue_set("margin");
         finish_blocks();
       end
       "reset": begin
