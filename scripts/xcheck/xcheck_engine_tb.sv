// Four-state check of the engine: no control output is unknown after reset, idle or with one short block on each output lane.
`timescale 1ns/1ps

module xcheck_engine_tb;

  localparam real PERIOD_NS    = 0.8;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 300;    // past the 128-cycle dictionary clear
  localparam int  BLOCK_BYTES  = 100;
  localparam int  BLOCKS       = 2;      // one a lane, since lanes take alternate blocks
  localparam int  BLOCK_LIMIT  = 3000;   // cycles for both blocks to come out
  localparam logic [7:0] LEVEL = 8'h1C;  // fast, 4 KB window, margin 1

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [63:0]  in_data;
  logic [7:0]   in_keep;
  logic         in_last;
  logic [7:0]   in_level;
  logic         in_ready;
  logic [1:0]   out_valid;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic [1:0]   out_last;
  logic [1:0]   out_ready;
  logic         done_valid;
  logic [12:0]  done_size;
  logic [15:0]  scan_out;

  lz4_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_last    (in_last),
    .in_level   (in_level),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .done_valid (done_valid),
    .done_size  (done_size),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CHECK
  // Control outputs are sampled in the middle of every cycle from the end of reset on.
  longint cycle = 0;
  bit     checking = 1'b0;
  int     errors = 0;
  string  phase = "reset";

  always @(posedge clk) begin
    cycle++;
  end

  task automatic unknown(input string name, input string value);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d (%s): %s is unknown (%s)", cycle, phase, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(in_ready)) unknown("in_ready", $sformatf("%b", in_ready));
      for (int lane = 0; lane < 2; lane++) begin
        if ($isunknown(out_valid[lane])) unknown($sformatf("out_valid[%0d]", lane), $sformatf("%b", out_valid[lane]));
        if ($isunknown(out_last[lane])) unknown($sformatf("out_last[%0d]", lane), $sformatf("%b", out_last[lane]));
        if ($isunknown(out_keep[8 * lane +: 8])) begin
          unknown($sformatf("out_keep[%0d:%0d]", 8 * lane + 7, 8 * lane), $sformatf("%b", out_keep[8 * lane +: 8]));
        end
      end
      if ($isunknown(done_valid)) unknown("done_valid", $sformatf("%b", done_valid));
    end
  end

  // LINK MODELS
  // The sender sends while its registered copy of in_ready is high; each
  // lane's receiver takes every word at once, so out_ready is high on both
  // lanes outside reset. Outputs of the design are read between edges,
  // where a netlist's flops have settled.
  logic [63:0] words[$];
  logic [7:0]  keeps[$];
  logic        lasts[$];
  logic        ready_seen;
  logic        ready_copy;
  int          words_sent = 0;
  int          words_taken[2] = '{0, 0};
  int          lasts_taken[2] = '{0, 0};
  int          dones_seen = 0;
  bit          sending = 1'b0;

  always @(posedge clk) begin
    ready_copy <= rst_n && ready_seen;
    out_ready <= {2{rst_n}};
    if (sending && (ready_copy === 1'b1) && (words_sent < words.size())) begin
      in_valid <= 1'b1;
      in_data <= words[words_sent];
      in_keep <= keeps[words_sent];
      in_last <= lasts[words_sent];
      in_level <= LEVEL;
      words_sent <= words_sent + 1;
    end else begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_keep <= '0;
      in_last <= 1'b0;
      in_level <= '0;
    end
  end

  always @(negedge clk) begin
    ready_seen = (in_ready === 1'b1);
    for (int lane = 0; lane < 2; lane++) begin
      if (checking && (out_valid[lane] === 1'b1)) begin
        words_taken[lane]++;
        if (out_last[lane] === 1'b1) begin
          lasts_taken[lane]++;
        end
      end
    end
    if (checking && (done_valid === 1'b1)) begin
      dones_seen++;
    end
  end

  // Text with repeats, so that each block holds matches as well as literals
  task automatic make_block(input int start);
    string text;
    byte   data[];
    text = "the engine takes eight bytes a cycle; the engine takes eight bytes a cycle, then ends with literals.";
    data = new[BLOCK_BYTES];
    for (int i = 0; i < BLOCK_BYTES; i++) begin
      data[i] = text[(start + i) % text.len()];
    end
    for (int w = 0; w * 8 < BLOCK_BYTES; w++) begin
      logic [63:0] word;
      logic [7:0]  keep;
      word = '0;
      keep = '0;
      for (int b = 0; b < 8; b++) begin
        if (w * 8 + b < BLOCK_BYTES) begin
          word[8 * b +: 8] = data[w * 8 + b];
          keep[b] = 1'b1;
        end
      end
      words.push_back(word);
      keeps.push_back(keep);
      lasts.push_back((w + 1) * 8 >= BLOCK_BYTES);
    end
  endtask

  initial begin
    // All state starts unknown; the reset is applied from the first edge. The design's assertions
    // wait for the end of the first reset, since an unknown reset does not disable them.
    $assertoff;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_last = 1'b0;
    in_level = '0;
    out_ready = 1'b0;
    ready_seen = 1'b0;
    ready_copy = 1'b0;
    for (int block = 0; block < BLOCKS; block++) begin
      make_block(13 * block);
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * PERIOD_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    $asserton;
    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(posedge clk);

    phase = "one short block on each lane";
    sending = 1'b1;
    for (int waited = 0; (lasts_taken[0] + lasts_taken[1] < BLOCKS) || (dones_seen < BLOCKS); waited++) begin
      if (waited == BLOCK_LIMIT) begin
        $display("XCHECK timeout: %0d blocks of %0d bytes not finished after %0d cycles (%0d words sent; lane 0 %0d words, %0d last; lane 1 %0d words, %0d last; %0d done)",
                 BLOCKS, BLOCK_BYTES, BLOCK_LIMIT, words_sent, words_taken[0], lasts_taken[0], words_taken[1],
                 lasts_taken[1], dones_seen);
        errors++;
        break;
      end
      @(posedge clk);
    end
    if ((lasts_taken[0] != 1) || (lasts_taken[1] != 1)) begin
      $display("XCHECK lanes: a block should end on each lane (lane 0 %0d, lane 1 %0d)", lasts_taken[0], lasts_taken[1]);
      errors++;
    end
    phase = "idle after the blocks";
    repeat (100) @(posedge clk);

    $display("XCHECK lz4_engine: %0d cycles, %0d words in, %0d words out on lane 0 and %0d on lane 1, %0d errors",
             cycle, words_sent, words_taken[0], words_taken[1], errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("four-state check of lz4_engine failed");
    end
    $finish;
  end

endmodule
