// Slot buffers of the interleaved input, block binding to idle engines and the engines' input links.
module cmp_dispatcher (
  input  logic                clk,
  input  logic                reset_n,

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
  input  logic [5:0]          engine_full,    // the sequencer holds two unfinished blocks of the engine
  output logic [5:0]          bind_engine,    // one-hot, for one cycle
  output logic [7:0]          bind_tag,
  output logic [5:0]          block_start     // a block's first word is on in_* this cycle
);

  localparam int SLOTS   = 6;
  localparam int ENGINES = 6;
  localparam int DEPTH   = 3;

  // SLOT BUFFERS
  logic [SLOTS-1:0][DEPTH-1:0][511:0] entry_data;
  logic [SLOTS-1:0][DEPTH-1:0][63:0]  entry_keep;
  logic [SLOTS-1:0][DEPTH-1:0]        entry_last;    // the beat ends its block

  logic [SLOTS-1:0][1:0]              write_pointer;
  logic [SLOTS-1:0][1:0]              read_pointer;
  logic [SLOTS-1:0][1:0]              fill;
  logic [SLOTS-1:0][2:0]              word_index;
  logic [SLOTS-1:0][5:0]              block_beats;
  logic [SLOTS-1:0][4:0]              block_count;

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
  logic [SLOTS-1:0][7:0]              word_starts;   // bit w: word w of the head beat holds bytes
  logic [SLOTS-1:0]                   head_last;
  logic [SLOTS-1:0]                   beat_end;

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
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int d = 0; d < DEPTH; d++) begin
        head_select[s][d] = (read_pointer[s] == 2'(d));
      end
      word_data[s]   = '0;
      word_keep[s]   = '0;
      word_starts[s] = '0;
      head_last[s]   = 1'b0;
      for (int d = 0; d < DEPTH; d++) begin
        for (int w = 0; w < 8; w++) begin
          word_data[s] = word_data[s] | ({64{head_select[s][d] && (word_index[s] == 3'(w))}} & entry_data[s][d][64*w +: 64]);
          word_keep[s] = word_keep[s] | ({8{head_select[s][d] && (word_index[s] == 3'(w))}} & entry_keep[s][d][8*w +: 8]);
          word_starts[s][w] = word_starts[s][w] | (head_select[s][d] && entry_keep[s][d][8*w]);
        end
        head_last[s] = head_last[s] | (head_select[s][d] && entry_last[s][d]);
      end
      beat_end[s] = 1'b1;
      for (int w = 0; w < 7; w++) begin
        if (word_index[s] == 3'(w)) begin
          beat_end[s] = !word_starts[s][w+1];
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
  // One block is bound a cycle: the lowest waiting slot takes the lowest idle engine
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      request[s] = (fill[s] != 2'd0) && !bound[s];
    end
    for (int e = 0; e < ENGINES; e++) begin
      idle[e] = !receiving[e] && !engine_full[e];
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

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      word_index    <= '0;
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
        if (slot_free[s]) begin
          read_pointer[s] <= (read_pointer[s] == 2'd2) ? 2'd0 : read_pointer[s] + 2'd1;
        end
        fill[s] <= fill[s] + 2'(beat_write[s]) - 2'(slot_free[s]);
        if (slot_send[s]) begin
          word_index[s] <= beat_end[s] ? 3'd0 : word_index[s] + 3'd1;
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
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int d = 0; d < DEPTH; d++) begin
        if (beat_write[s] && (write_pointer[s] == 2'(d))) begin
          entry_data[s][d] <= beat_data;
          entry_keep[s][d] <= beat_keep;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_last <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int d = 0; d < DEPTH; d++) begin
          if (beat_write[s] && (write_pointer[s] == 2'(d))) begin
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
    slot_never_overfilled : assert property (@(posedge clk) disable iff (!reset_n)
      beat_write[s] |-> (fill[s] != 2'd3));
    bound_slot_has_engine : assert property (@(posedge clk) disable iff (!reset_n)
      bound[s] |-> $onehot(slot_engine[s]));
  end

endmodule
