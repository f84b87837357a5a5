// Slot buffers of the interleaved input, block binding to idle engines and the engines' input links.
module cmp_dispatcher (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,

  // BEAT FROM THE INGRESS
  input  logic                beat_valid,
  input  logic [511:0]        beat_data,
  input  logic [63:0]         beat_keep,
  input  logic [2:0]          beat_slot,
  input  logic                beat_last,
  output logic                beat_take,
  output logic                beat_stored,    // the beat taken this cycle enters a slot buffer
  input  logic                input_ready,    // s_axis_tready as driven
  input  logic                thresholds_valid, // the first register copy has arrived
  output logic [5:0]          credit,

  // LEVEL DECISIONS
  input  logic [5:0][3:0]     decision,       // window in 3:2, level in 1:0, taken at binding

  // ENGINE INPUT LINKS
  output logic [5:0]          in_valid,
  output logic [5:0][63:0]    in_data,
  output logic [5:0][7:0]     in_keep,
  output logic [5:0]          in_last,
  output logic [5:0][7:0]     in_level,
  input  logic [5:0]          in_ready,

  // BINDING
  input  logic [5:0]          next_lane_busy, // the lane of the engine's next block still holds a block
  output logic [5:0]          bind_engine,    // one-hot, for one cycle
  output logic [7:0]          bind_tag,
  output logic [5:0]          block_start,    // a block's first word is on in_* this cycle

  // Output side
  input  logic                release_valid,  // a block's last beat has left on m_axis
  input  logic [7:0]          release_tag
);

  localparam int SLOTS   = 6;
  localparam int ENGINES = 6;
  localparam int DEPTH   = 3;

  // SLOT BUFFERS
  logic [SLOTS-1:0][DEPTH-1:0]        entry_last;    // the beat ends its block
  logic [SLOTS-1:0][DEPTH-1:0]        entry_write;
  wire  [63:0]                        entry_word [SLOTS][DEPTH];       // selected word, or 0
  wire  [7:0]                         entry_word_keep [SLOTS][DEPTH];
  wire                                entry_more [SLOTS][DEPTH];       // a word follows the selected one

  logic [SLOTS-1:0][1:0]              write_pointer;
  logic [SLOTS-1:0][DEPTH*8-1:0]      word_select;   // one-hot: bit 8d+w is word w of entry d
  logic [SLOTS-1:0][1:0]              fill;
  logic [SLOTS-1:0][5:0]              block_beats;
  logic [SLOTS-1:0][4:0]              block_count;
  logic [SLOTS-1:0][31:0]             count_busy;    // a block of this slot and count has not left

  // BINDING STATE
  logic [SLOTS-1:0]                   bound;
  logic [SLOTS-1:0]                   first_word;
  logic [SLOTS-1:0][ENGINES-1:0]      slot_engine;
  logic [ENGINES-1:0]                 receiving;
  logic [ENGINES-1:0][SLOTS-1:0]      engine_slot;
  logic [ENGINES-1:0]                 ready_copy;

  // INITIAL CREDITS
  // The first credits wait for the registers, so that no block is bound on the reset thresholds
  logic                               credits_open;
  logic [1:0]                         initial_left;
  logic                               initial_credit;

  // SLOT SIDE
  logic [SLOTS-1:0]                   room;
  logic [SLOTS-1:0]                   beat_write;
  logic [SLOTS-1:0]                   slot_send;
  logic [SLOTS-1:0]                   slot_free;
  logic [SLOTS-1:0]                   slot_done;
  logic [SLOTS-1:0][DEPTH-1:0]        head_select;
  logic [SLOTS-1:0][63:0]             word_data;
  logic [SLOTS-1:0][7:0]              word_keep;
  logic [SLOTS-1:0]                   head_last;
  logic [SLOTS-1:0]                   beat_end;
  logic [SLOTS-1:0][DEPTH*8-1:0]      next_select;

  // ENGINE SIDE
  logic [ENGINES-1:0]                 engine_send;
  logic [ENGINES-1:0]                 engine_done;
  logic [ENGINES-1:0]                 engine_first;
  logic [ENGINES-1:0][63:0]           link_data;
  logic [ENGINES-1:0][7:0]            link_keep;
  logic [ENGINES-1:0]                 link_last;

  // BINDING CHOICE
  logic [SLOTS-1:0]                   request;
  logic [ENGINES-1:0]                 idle;
  logic [SLOTS-1:0]                   bind_slot;
  logic [ENGINES-1:0]                 bind_choice;
  logic                               bind_now;
  logic [2:0]                         bind_slot_index;
  logic [4:0]                         bind_slot_count;

  // WRITE SIDE
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      room[s]       = (fill[s] != 2'd3);
      beat_write[s] = beat_valid && (beat_slot == 3'(s)) && room[s];
    end
  end

  // A beat of slot 6 or 7 has no buffer and is dropped
  assign beat_stored = |beat_write;
  assign beat_take   = beat_valid && ((beat_slot > 3'd5) || (|beat_write));

  // HEAD WORD OF EVERY SLOT
  // The word select is kept one-hot, so the 72-bit word multiplexer of a slot needs no decoder
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      word_data[s] = '0;
      word_keep[s] = '0;
      head_last[s] = 1'b0;
      beat_end[s]  = 1'b1;
      for (int d = 0; d < DEPTH; d++) begin
        head_select[s][d] = |word_select[s][8*d +: 8];
        head_last[s]      = head_last[s] | (head_select[s][d] && entry_last[s][d]);
        word_data[s]      = word_data[s] | entry_word[s][d];
        word_keep[s]      = word_keep[s] | entry_word_keep[s][d];
        if (entry_more[s][d]) begin
          beat_end[s] = 1'b0;
        end
      end
      // after a beat's last word the select moves to word 0 of the next entry
      for (int d = 0; d < DEPTH; d++) begin
        next_select[s][8*d] = beat_end[s] && head_select[s][(d + DEPTH - 1) % DEPTH];
        for (int w = 1; w < 8; w++) begin
          next_select[s][8*d+w] = !beat_end[s] && word_select[s][8*d+w-1];
        end
      end
    end
  end

  // SENDING
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_send[s] = bound[s] && (fill[s] != 2'd0) && (|(slot_engine[s] & ready_copy));
      slot_free[s] = slot_send[s] && beat_end[s];
      slot_done[s] = slot_free[s] && head_last[s];
    end
    for (int e = 0; e < ENGINES; e++) begin
      engine_send[e]  = receiving[e] && (|(engine_slot[e] & slot_send));
      engine_done[e]  = receiving[e] && (|(engine_slot[e] & slot_done));
      engine_first[e] = |(engine_slot[e] & first_word);
      link_data[e]    = '0;
      link_keep[e]    = '0;
      link_last[e]    = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        link_data[e] = link_data[e] | ({64{engine_slot[e][s]}} & word_data[s]);
        link_keep[e] = link_keep[e] | ({8{engine_slot[e][s]}} & word_keep[s]);
        link_last[e] = link_last[e] | (engine_slot[e][s] && beat_end[s] && head_last[s]);
      end
    end
  end

  // BINDING CHOICE
  // One block is bound a cycle: the lowest waiting slot takes the lowest idle engine. An engine
  // is idle while it receives nothing and the output lane of its next block holds no block.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      request[s] = (fill[s] != 2'd0) && !bound[s] && !count_busy[s][block_count[s]];
    end
    for (int e = 0; e < ENGINES; e++) begin
      idle[e] = !receiving[e] && !next_lane_busy[e];
    end
    bind_slot   = request & (~request + 6'd1);
    bind_choice = idle & (~idle + 6'd1);
    bind_now    = (|request) && (|idle);
    bind_slot_index = '0;
    bind_slot_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (bind_slot[s]) begin
        bind_slot_index = 3'(s);
        bind_slot_count = block_count[s];
      end
    end
  end

  assign initial_credit = credits_open && (initial_left != 2'd0);

  // TAGS IN FLIGHT
  // A block count wraps after 32 blocks of a slot while an old block may still be leaving, so a
  // count is reused only after the block that held it has left, to keep m_axis_tdest unique.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_busy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int c = 0; c < 32; c++) begin
          if (bind_now && bind_slot[s] && block_count[s] == 5'(c)) begin
            count_busy[s][c] <= 1'b1;
          end else if (release_valid && release_tag == {3'(s), 5'(c)}) begin
            count_busy[s][c] <= 1'b0;
          end
        end
      end
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      fill          <= '0;
      word_select   <= {SLOTS{24'd1}};
      block_beats   <= '0;
      block_count   <= '0;
      bound         <= '0;
      first_word    <= '0;
      slot_engine   <= '0;
      credit        <= '0;
      credits_open    <= 1'b0;
      initial_left  <= 2'd3;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (beat_write[s]) begin
          write_pointer[s] <= (write_pointer[s] == 2'd2) ? 2'd0 : write_pointer[s] + 2'd1;
          block_beats[s]   <= (beat_last || (block_beats[s] == 6'd63)) ? 6'd0 : block_beats[s] + 6'd1;
        end
        fill[s] <= fill[s] + 2'(beat_write[s]) - 2'(slot_free[s]);
        if (slot_send[s]) begin
          word_select[s] <= next_select[s];
          first_word[s] <= 1'b0;
        end
        if (slot_done[s]) begin
          bound[s] <= 1'b0;
        end
        if (bind_now && bind_slot[s]) begin
          bound[s]       <= 1'b1;
          first_word[s]  <= 1'b1;
          slot_engine[s] <= bind_choice;
          block_count[s] <= block_count[s] + 5'd1;
        end
        credit[s] <= slot_free[s] || initial_credit;
      end
      if (input_ready && thresholds_valid) begin
        credits_open <= 1'b1;
      end
      if (initial_credit) begin
        initial_left <= initial_left - 2'd1;
      end
    end
  end

  // SLOT BUFFER ENTRIES
  // Each entry has a clock gate in place of an enable on its 576 data flops
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int d = 0; d < DEPTH; d++) begin
        entry_write[s][d] = beat_write[s] && (write_pointer[s] == 2'(d));
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar d = 0; d < DEPTH; d++) begin : g_entry
      logic         entry_clk;
      logic [511:0] data;
      logic [63:0]  keep;
      logic [63:0]  selected;
      logic [7:0]   selected_keep;
      logic         follows;

      cmp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[s][d]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= beat_data;
        keep <= beat_keep;
      end

      always_comb begin
        selected      = '0;
        selected_keep = '0;
        follows      = 1'b0;
        for (int w = 0; w < 8; w++) begin
          selected      = selected | ({64{word_select[s][8*d+w]}} & data[64*w +: 64]);
          selected_keep = selected_keep | ({8{word_select[s][8*d+w]}} & keep[8*w +: 8]);
        end
        for (int w = 0; w < 7; w++) begin
          follows = follows | (word_select[s][8*d+w] && keep[8*w+8]);
        end
      end

      assign entry_word[s][d]      = selected;
      assign entry_word_keep[s][d] = selected_keep;
      assign entry_more[s][d]      = follows;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_last <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int d = 0; d < DEPTH; d++) begin
          if (entry_write[s][d]) begin
            entry_last[s][d] <= beat_last || (block_beats[s] == 6'd63);
          end
        end
      end
    end
  end

  // ENGINE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receiving   <= '0;
      engine_slot <= '0;
      ready_copy  <= '0;
      in_valid    <= '0;
      in_last     <= '0;
      block_start <= '0;
      bind_engine <= '0;
      bind_tag    <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_done[e]) begin
          receiving[e] <= 1'b0;
        end
        if (bind_now && bind_choice[e]) begin
          receiving[e]   <= 1'b1;
          engine_slot[e] <= bind_slot;
        end
        if (engine_send[e]) begin
          in_last[e] <= link_last[e];
        end
      end
      ready_copy  <= in_ready;
      in_valid    <= engine_send;
      block_start <= engine_send & engine_first;
      bind_engine <= bind_now ? bind_choice : '0;
      if (bind_now) begin
        bind_tag <= {bind_slot_index, bind_slot_count};
      end
    end
  end

  // LINK WORDS
  // A block keeps the decision held when it was bound; the engine reads it with the first word
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_send[e]) begin
        in_data[e] <= link_data[e];
        in_keep[e] <= link_keep[e];
      end
      if (bind_now && bind_choice[e]) begin
        in_level[e] <= {2'b00, 2'b01, decision[e]};
      end
    end
  end

  // CHECKS
  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    slot_never_overfilled : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      beat_write[s] |-> (fill[s] != 2'd3));
    bound_slot_has_engine : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      bound[s] |-> $onehot(slot_engine[s]));
  end

endmodule
