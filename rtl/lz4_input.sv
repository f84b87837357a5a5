// Receiver FIFO of the block input link and the beat hold that issues lookup and sweep rounds.
module lz4_input (
  input  logic        clk,
  input  logic        rst_n,              // engine pin, clears in_ready without delay
  input  logic        reset_n,            // registered copy of rst_n
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic [3:0]  in_level,           // window and level; the margin bits are not read
  output logic        in_ready,
  input  logic        tail_ready,
  input  logic [1:0]  lane_sent,          // a lane's out_last word leaves the engine
  input  logic        pipeline_busy,
  output logic        pipeline_enable,
  output logic        issue_valid,        // lookup round of a beat
  output logic        issue_sweep,
  output logic        issue_second,
  output logic        issue_final,
  output logic        issue_first,
  output logic        issue_last,
  output logic [3:0]  issue_count,
  output logic [8:0]  issue_beat,
  output logic [7:0]  issue_lookup,
  output logic [63:0] issue_data,
  output logic [47:0] issue_next,
  output logic [1:0]  block_level,
  output logic [1:0]  block_window,
  output logic [3:0]  block_tag
);

  localparam int SWEEP_ROUNDS = 10;
  localparam int CLEAR_ROUNDS = 128;
  localparam int RESUME_ROUNDS = 5;
  localparam int BLOCK_WORDS = 512;
  localparam int FIFO_WORDS = 5;

  // EDGE FIFO
  // The fifth entry serves the deep level alone. There a beat stays two cycles in the hold while
  // its successor waits at the head, and with four entries the three-cycle link lets the FIFO
  // run empty once every four words.
  logic [63:0] fifo_data [FIFO_WORDS];
  logic [7:0]  fifo_keep [FIFO_WORDS];
  logic [3:0]  fifo_level [FIFO_WORDS];
  logic [FIFO_WORDS-1:0] fifo_last;
  logic [FIFO_WORDS-1:0] fifo_valid;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        pop;

  // The free entry takes the pins in every cycle, so in_valid only moves the pointer. When all
  // entries are full no word can arrive, and the head must not be overwritten. Each entry has a
  // clock gate in place of an enable on its data flops.
  for (genvar entry = 0; entry < FIFO_WORDS; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic [7:0]  entry_keep;
    logic [3:0]  entry_level;
    logic        entry_last;

    cmp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!(&fifo_valid) && (write_pointer == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
      entry_keep <= in_keep;
      entry_level <= in_level;
      entry_last <= in_last;
    end

    assign fifo_data[entry] = entry_data;
    assign fifo_keep[entry] = entry_keep;
    assign fifo_level[entry] = entry_level;
    assign fifo_last[entry] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < FIFO_WORDS; i++) begin
        fifo_valid[i] <= (in_valid && write_pointer == 3'(i)) || (fifo_valid[i] && !(pop && read_pointer == 3'(i)));
      end
      if (in_valid) begin
        write_pointer <= (write_pointer == 3'(FIFO_WORDS - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(FIFO_WORDS - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) in_valid |-> !(&fifo_valid));

  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_keep;

  assign head_valid = fifo_valid[read_pointer];
  assign head_data = fifo_data[read_pointer];
  assign head_keep = fifo_keep[read_pointer];

  // BEAT HOLD
  logic        hold_valid;
  logic        hold_last;
  logic [63:0] hold_data;
  logic [7:0]  hold_keep;
  logic [3:0]  hold_level;
  logic        hold_free;

  logic hold_clk;

  cmp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_free),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= head_data;
    hold_keep <= head_keep;
    hold_level <= fifo_level[read_pointer];
    hold_last <= fifo_last[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (hold_free) begin
      hold_valid <= head_valid;
    end
  end

  // ROUND ISSUE
  logic       first_pending;
  logic       second_pending;
  logic       clearing;
  logic [7:0] sweep_count;
  logic [8:0] beat_number;
  logic       sweeping;
  logic       hold_ready;
  logic       deep;
  logic       issue_round;
  logic       lane_blocked;

  assign sweeping = sweep_count != 8'd0;
  assign hold_ready = hold_valid && (hold_last || head_valid);
  assign deep = first_pending ? hold_level[1] : block_level[1];
  assign issue_round = !sweeping && !second_pending && hold_ready && tail_ready && !lane_blocked;

  assign issue_sweep = sweeping;
  assign issue_second = !sweeping && second_pending;
  assign issue_valid = issue_round || issue_second;
  assign issue_final = issue_second || (issue_round && !deep);
  assign hold_free = !hold_valid || issue_final;
  assign pop = hold_free && head_valid;

  assign issue_first = first_pending;
  assign issue_last = hold_last;
  assign issue_beat = first_pending ? 9'd0 : beat_number;
  assign issue_data = hold_data;
  assign issue_next = head_data[47:0];

  // Keep is contiguous from byte 0
  always_comb begin
    issue_count = 4'd8;
    if (hold_last) begin
      for (int i = 7; i >= 0; i--) begin
        if (!hold_keep[i]) begin
          issue_count = 4'(i);
        end
      end
    end
  end

  // A position is looked up only when its six bytes lie inside the block
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (hold_last) begin
        issue_lookup[i] = (i < 3) ? hold_keep[(i + 5) % 8] : 1'b0;
      end else begin
        issue_lookup[i] = (i < 3) ? 1'b1 : head_keep[(i + 5) % 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_pending <= 1'b1;
      second_pending <= 1'b0;
      clearing <= 1'b1;
      sweep_count <= 8'(CLEAR_ROUNDS);
      beat_number <= '0;
      block_level <= '0;
      block_window <= '0;
      block_tag <= '0;
    end else begin
      if (issue_round && first_pending) begin
        block_level <= hold_level[1:0];
        block_window <= hold_level[3:2];
        block_tag <= (block_tag == 4'd15) ? 4'd1 : block_tag + 4'd1;
      end
      if (issue_round && deep) begin
        second_pending <= 1'b1;
      end else if (issue_second) begin
        second_pending <= 1'b0;
      end
      if (issue_final) begin
        first_pending <= hold_last;
        beat_number <= issue_beat + 9'd1;
      end
      if (issue_final && hold_last) begin
        sweep_count <= 8'(SWEEP_ROUNDS);
      end else if (sweeping) begin
        sweep_count <= sweep_count - 8'd1;
      end
      if (sweep_count == 8'd1) begin
        clearing <= 1'b0;
      end
    end
  end

  // LANES
  // Blocks take the two output lanes in turn from reset on. A block's first beat waits until its
  // lane has sent the last word of the lane's previous block, whatever the sender does.
  logic       issue_lane;
  logic [1:0] lane_busy;

  assign lane_blocked = first_pending && lane_busy[issue_lane];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_lane <= 1'b0;
      lane_busy <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_busy[lane] <= (lane_busy[lane] && !lane_sent[lane])
                           || (issue_final && first_pending && (issue_lane == 1'(lane)));
      end
      if (issue_final && hold_last) begin
        issue_lane <= !issue_lane;
      end
    end
  end

  // READY
  // Three words can still come after ready falls, so ready needs three free entries after this
  // cycle's pop and this cycle's arrival. Fast and normal blocks use four entries and deep blocks
  // all five, by the level on the first word of the block that arrives; in_level carries no level
  // on a block's other words. The five-entry rule also holds for the first words of a block after a
  // block of the other kind. The word count also takes the arriving word, so the link closes right
  // behind the 512th word of a block and the next block's first word is not taken before the sweep.
  // Both counts are formed from flops and in_valid only selects between them, so in_valid passes
  // one gate to the ready flop. Ready opens again with five sweep rounds left: the first word then
  // reaches the beat hold in the last sweep round and the second word arrives behind it, so the
  // first lookup follows the sweep at once and no word waits. A last word at the pins closes the
  // link at once, so at most one word of the next block waits behind a short block. Ready also
  // stays low while a block's first word waits for its lane.
  logic       arrival;
  logic       arrival_last;
  logic       arrival_deep;
  logic       arrival_first;              // the next word to arrive starts a block
  logic [8:0] block_words;
  logic       ready_previous;
  logic [2:0] occupancy;
  logic [9:0] words_coming;
  logic       fifo_room;
  logic       fifo_room_arrival;
  logic       words_room;
  logic       words_room_arrival;
  logic       end_waiting;
  logic       boundary_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_first <= 1'b1;
      arrival_deep <= 1'b0;
    end else if (in_valid) begin
      arrival_first <= in_last;
      if (arrival_first) begin
        arrival_deep <= in_level[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_words <= '0;
    end else if (arrival) begin
      block_words <= arrival_last ? 9'd0 : block_words + 9'd1;
    end
  end

  // Words of the block up to the one that ready in this cycle lets in, less this cycle's arrival
  assign words_coming = 10'(block_words) + 10'(arrival) + 10'(ready_previous) + 10'(in_ready);
  assign occupancy = 3'(fifo_valid[0]) + 3'(fifo_valid[1]) + 3'(fifo_valid[2]) + 3'(fifo_valid[3])
                     + 3'(fifo_valid[4]);
  assign fifo_room = occupancy <= 3'd1 + 3'(arrival_deep) + 3'(pop);
  assign fifo_room_arrival = occupancy <= 3'(arrival_deep) + 3'(pop);
  assign words_room = words_coming < 10'(BLOCK_WORDS);
  assign words_room_arrival = words_coming < 10'(BLOCK_WORDS - 1);
  assign end_waiting = (|(fifo_valid & fifo_last)) || (hold_valid && hold_last);
  assign boundary_clear = !end_waiting && !clearing && sweep_count <= 8'(RESUME_ROUNDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      in_ready <= reset_n && (in_valid ? fifo_room_arrival && words_room_arrival && !in_last : fifo_room && words_room)
                  && boundary_clear && !lane_blocked;
      ready_previous <= in_ready;
    end
  end

  // CLOCK ENABLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipeline_enable <= 1'b1;
    end else begin
      pipeline_enable <= in_valid || (|fifo_valid) || (hold_valid && hold_last) || sweeping || second_pending || pipeline_busy;
    end
  end

endmodule
