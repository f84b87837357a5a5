// Match extension tracker: follows one six-byte selection at a time, one reference word a cycle.
module lz4_extend (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat_valid,
  input  logic [63:0]      beat_data,
  input  logic [3:0]       beat_count,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic [8:0]       beat_index,
  input  logic [1:0]       match_valid,
  input  logic [5:0]       match_lane,
  input  logic [23:0]      match_offset,
  input  logic [5:0]       match_length,
  output logic             ring_write_valid,
  output logic [9:0]       ring_write_word,
  output logic [63:0]      ring_write_data,
  output logic [3:0]       extend_read_enable,
  output logic [3:0][6:0]  extend_read_row,
  output logic             extend_read_yield,
  input  logic             extend_read_done,
  input  logic [3:0][63:0] ring_read_data,
  output logic             event_valid,
  output logic [12:0]      event_end,
  output logic [11:0]      event_start,
  output logic             stream_active,
  output logic [11:0]      stream_start,
  output logic [12:0]      stream_frontier,
  output logic [9:0]       tracker_base,
  output logic [9:0]       arriving_base,
  output logic             arriving_open
);

  // Ring words are counted modulo 1024 so that arrival order survives the wrap of the 512-word ring.
  // The window keeps the last eight beats, indexed by the low three bits of their ring word.

  // WINDOW WRITE
  logic [9:0]  newest;
  logic [9:0]  arriving;
  logic [9:0]  input_base;
  logic        carry_valid;
  logic [2:0]  carry_lane;
  logic [11:0] carry_offset;

  logic [63:0] window_data [8];
  logic [3:0]  window_count [8];
  logic        window_last [8];
  logic        window_start_valid [8];
  logic [11:0] window_start [8];
  logic [11:0] window_offset [8];
  logic        window_small [8];
  logic [2:0]  window_start_lane [8];
  logic [12:0] window_position [8];
  logic [9:0]  window_reference_word [8];
  logic [9:0]  window_low_word [8];

  logic        here_valid;
  logic        first_next;
  logic        second_next;
  logic        start_valid;
  logic [11:0] start_position;
  logic [11:0] start_offset;
  logic [12:0] extension_start;
  logic [12:0] reference_position;
  logic [12:0] lane_position;
  logic [9:0]  block_base;

  assign arriving = newest + 10'd1;
  assign here_valid = match_valid[0] && (match_length[2:0] == 3'd6) && (match_lane[2:0] <= 3'd1);
  assign first_next = match_valid[0] && (match_length[2:0] == 3'd6) && (match_lane[2:0] >= 3'd2);
  assign second_next = match_valid[1] && (match_length[5:3] == 3'd6);
  assign start_valid = (carry_valid && !beat_first) || here_valid;
  assign start_position = (carry_valid && !beat_first) ? {beat_index - 9'd1, carry_lane} : {beat_index, match_lane[2:0]};
  assign start_offset = (carry_valid && !beat_first) ? carry_offset : match_offset[11:0];
  assign extension_start = {1'b0, start_position} + 13'd6;
  assign reference_position = extension_start - {1'b0, start_offset};
  assign lane_position = {reference_position[12:3], 3'b000} + {1'b0, start_offset};
  assign block_base = beat_first ? arriving : input_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= 10'h3FF;
      input_base <= '0;
      for (int slot = 0; slot < 8; slot++) begin
        window_last[slot] <= 1'b0;
        window_start_valid[slot] <= 1'b0;
      end
      arriving_open <= 1'b0;
      carry_valid <= 1'b0;
      ring_write_valid <= 1'b0;
    end else begin
      ring_write_valid <= beat_valid;
      if (beat_valid) begin
        newest <= arriving;
        input_base <= block_base;
        window_last[arriving[2:0]] <= beat_last;
        window_start_valid[arriving[2:0]] <= start_valid;
        arriving_open <= !beat_last;
        carry_valid <= (first_next || second_next) && !beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      ring_write_word <= arriving;
      ring_write_data <= beat_data;
      carry_lane <= first_next ? match_lane[2:0] : match_lane[5:3];
      carry_offset <= first_next ? match_offset[11:0] : match_offset[23:12];
      window_data[arriving[2:0]] <= beat_data;
      window_count[arriving[2:0]] <= beat_count;
      window_start[arriving[2:0]] <= start_position;
      window_offset[arriving[2:0]] <= start_offset;
      window_small[arriving[2:0]] <= (start_offset <= 12'd16);
      window_start_lane[arriving[2:0]] <= reference_position[2:0];
      window_position[arriving[2:0]] <= lane_position;
      window_reference_word[arriving[2:0]] <= block_base + reference_position[12:3];
      window_low_word[arriving[2:0]] <= block_base + lane_position[12:3];
    end
  end

  // TRACKER STATE
  // A step compares the current bytes at stream_position onwards with one or two reference words
  // read in the previous cycle. Its lanes span the low beat and the two after it. Two words a cycle
  // let the tracker regain what a short first step or a search cycle costs it.
  logic        active;
  logic [9:0]  base;
  logic [9:0]  search_word;
  logic        stream_small;
  logic [2:0]  stream_shift;
  logic        stream_first;
  logic [2:0]  stream_lane;
  logic [12:0] stream_position;
  logic [9:0]  low_word;
  logic [9:0]  reference_word;
  logic        reference_loaded;

  function automatic logic arrived(input logic [9:0] newest_word, input logic [9:0] word);
    logic [9:0] behind;
    behind = newest_word - word;
    return !behind[9];
  endfunction

  // STEP COMPARE
  logic [9:0]   beat_word [4];
  logic [2:0]   beat_slot [4];
  logic [3:0]   beat_arrived;
  logic [3:0]   beat_final;
  logic [3:0]   beat_in_block;
  logic [3:0]   beat_start;
  logic [3:0]   beat_count_of [4];
  logic         first_half;
  logic         second_half;
  logic         step;
  logic         double;
  logic [191:0] beat_run;
  logic [127:0] current_bytes;
  logic [127:0] reference_bytes;
  logic [15:0]  lane_valid;
  logic [15:0]  differ;
  logic [1:0]   lane_beat [16];
  logic [2:0]   mismatch_beat;
  logic         mismatch;
  logic         final_step;
  logic [3:0]   mismatch_lane;
  logic [12:0]  block_end;
  logic [1:0]   end_beat;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      beat_word[index] = low_word + 10'(index);
      beat_slot[index] = beat_word[index][2:0];
      beat_arrived[index] = arrived(newest, beat_word[index]);
      beat_final[index] = beat_arrived[index] && window_last[beat_slot[index]];
      beat_count_of[index] = window_count[beat_slot[index]];
      beat_start[index] = window_start_valid[beat_slot[index]];
    end
    beat_in_block[0] = 1'b1;
    beat_in_block[1] = !beat_final[0];
    beat_in_block[2] = !beat_final[0] && !beat_final[1];
    beat_in_block[3] = !beat_final[0] && !beat_final[1] && !beat_final[2];
  end

  // A half can be compared once every beat it touches inside the block has arrived.
  assign first_half = beat_arrived[0] && ((stream_shift == 3'd0) || !beat_in_block[1] || beat_arrived[1]);
  assign second_half = first_half && (!beat_in_block[1] || beat_arrived[1])
                       && ((stream_shift == 3'd0) || !beat_in_block[2] || beat_arrived[2]);
  assign step = active && first_half && (stream_small || reference_loaded);
  assign double = second_half && beat_in_block[1];
  assign beat_run = {window_data[beat_slot[2]], window_data[beat_slot[1]], window_data[beat_slot[0]]};
  assign current_bytes = beat_run[{2'b00, stream_shift, 3'b000} +: 128];
  assign reference_bytes = stream_small ? {window_data[3'(reference_word[2:0] + 3'd1)], window_data[reference_word[2:0]]}
                                        : {ring_read_data[2'(reference_word[1:0] + 2'd1)], ring_read_data[reference_word[1:0]]};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [4:0] offset_in_run;
      offset_in_run = {2'b00, stream_shift} + 5'(lane);
      lane_beat[lane] = offset_in_run[4:3];
      lane_valid[lane] = beat_in_block[offset_in_run[4:3]]
                         && (!beat_final[offset_in_run[4:3]] || ({1'b0, offset_in_run[2:0]} < beat_count_of[offset_in_run[4:3]]))
                         && ((lane < 8) || double);
      differ[lane] = lane_valid[lane] && (!stream_first || (4'(lane) >= {1'b0, stream_lane}))
                     && (current_bytes[8 * lane +: 8] != reference_bytes[8 * lane +: 8]);
    end
  end

  always_comb begin
    mismatch_lane = 4'd0;
    for (int lane = 15; lane >= 0; lane--) begin
      if (differ[lane]) begin
        mismatch_lane = 4'(lane);
      end
    end
    for (int index = 0; index < 3; index++) begin
      mismatch_beat[index] = 1'b0;
      for (int lane = 0; lane < 16; lane++) begin
        if (differ[lane] && (lane_beat[lane] == 2'(index))) begin
          mismatch_beat[index] = 1'b1;
        end
      end
    end
  end

  assign mismatch = |mismatch_beat;
  assign end_beat = mismatch_beat[0] ? 2'd0 : mismatch_beat[1] ? 2'd1 : 2'd2;
  // The step reaches the block's end when the last beat lies wholly under its lanes.
  assign final_step = beat_final[0]
                      || (beat_in_block[1] && beat_final[1] && (double || (beat_count_of[1] <= {1'b0, stream_shift})))
                      || (double && beat_in_block[2] && beat_final[2] && (beat_count_of[2] <= {1'b0, stream_shift}));
  assign block_end = {stream_position[12:3], 3'b000}
                     + (beat_final[0] ? {9'd0, beat_count_of[0]}
                        : beat_final[1] ? 13'd8 + {9'd0, beat_count_of[1]} : 13'd16 + {9'd0, beat_count_of[2]});

  // NEXT STREAM CANDIDATES
  // After an end in beat k of the step the next stream is the six-byte selection whose first
  // extension byte lies in beat k + 1, when that beat has arrived.
  logic        candidate;
  logic [2:0]  candidate_slot;
  logic [9:0]  after_end_word;
  logic        after_end_arrived;
  logic        after_end_last;

  always_comb begin
    after_end_word = beat_word[end_beat + 2'd1];
    after_end_arrived = beat_arrived[end_beat + 2'd1];
    after_end_last = beat_final[end_beat + 2'd1];
    candidate_slot = beat_slot[end_beat + 2'd1];
    candidate = after_end_arrived && beat_in_block[end_beat + 2'd1] && beat_start[end_beat + 2'd1];
  end

  // SEARCH
  logic [9:0]  search_next;
  logic [2:0]  search_slot;
  logic [2:0]  search_next_slot;
  logic        search_arrived;
  logic        search_next_arrived;
  logic        search_found;
  logic [2:0]  search_found_slot;

  assign search_next = search_word + 10'd1;
  assign search_slot = search_word[2:0];
  assign search_next_slot = search_next[2:0];
  assign search_arrived = arrived(newest, search_word);
  assign search_next_arrived = arrived(newest, search_next);

  always_comb begin
    search_found = 1'b0;
    search_found_slot = search_slot;
    if (search_arrived && window_start_valid[search_slot]) begin
      search_found = 1'b1;
    end else if (search_arrived && !window_last[search_slot] && search_next_arrived
                 && window_start_valid[search_next_slot]) begin
      search_found = 1'b1;
      search_found_slot = search_next_slot;
    end
  end

  // NEXT STATE
  logic        start_stream;
  logic [2:0]  start_slot;
  logic        continue_stream;
  logic        end_stream;
  logic [12:0] end_position;

  assign continue_stream = step && !mismatch && !final_step;
  assign end_stream = step && (mismatch || final_step);
  assign end_position = mismatch ? stream_position + {9'd0, mismatch_lane} : block_end;
  assign start_stream = active ? (end_stream && mismatch && candidate) : search_found;
  assign start_slot = active ? candidate_slot : search_found_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      base <= '0;
      search_word <= '0;
      event_valid <= 1'b0;
    end else begin
      event_valid <= end_stream;
      if (start_stream) begin
        active <= 1'b1;
      end else if (end_stream) begin
        active <= 1'b0;
      end
      if (end_stream && !start_stream) begin
        if (!mismatch) begin
          // the block ends under this step
          search_word <= beat_final[0] ? beat_word[1] : beat_final[1] ? beat_word[2] : beat_word[3];
          base <= beat_final[0] ? beat_word[1] : beat_final[1] ? beat_word[2] : beat_word[3];
        end else if (beat_final[end_beat]) begin
          search_word <= after_end_word;
          base <= after_end_word;
        end else if (after_end_arrived && after_end_last) begin
          search_word <= after_end_word + 10'd1;
          base <= after_end_word + 10'd1;
        end else begin
          search_word <= after_end_arrived ? after_end_word + 10'd1 : after_end_word;
        end
      end
      if (!active && !search_found && search_arrived) begin
        if (window_last[search_slot]) begin
          search_word <= search_next;
          base <= search_next;
        end else if (search_next_arrived && window_last[search_next_slot]) begin
          search_word <= search_next + 10'd1;
          base <= search_next + 10'd1;
        end else if (search_next_arrived) begin
          search_word <= search_next + 10'd1;
        end else begin
          search_word <= search_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_stream) begin
      event_end <= end_position;
      event_start <= stream_start;
    end
    if (start_stream) begin
      stream_small <= window_small[start_slot];
      stream_shift <= window_offset[start_slot][2:0];
      stream_first <= 1'b1;
      stream_lane <= window_start_lane[start_slot];
      stream_position <= window_position[start_slot];
      stream_start <= window_start[start_slot];
      low_word <= window_low_word[start_slot];
      reference_word <= window_reference_word[start_slot];
    end else if (continue_stream) begin
      stream_first <= 1'b0;
      stream_position <= stream_position + (double ? 13'd16 : 13'd8);
      low_word <= low_word + (double ? 10'd2 : 10'd1);
      reference_word <= reference_word + (double ? 10'd2 : 10'd1);
    end
  end

  // REFERENCE READ
  // The words for the next step are chosen from this step's compare, so the tracker reads two
  // neighbouring words, which always lie in different macros, and no speculative candidate.
  logic        read_enable;
  logic [9:0]  read_word;

  // While a stream waits for its beats it reads its words again at low priority, so that it does not
  // lock the literal readout out; a lost read costs one cycle once the beats are there.
  always_comb begin
    read_enable = 1'b0;
    read_word = reference_word;
    extend_read_yield = 1'b0;
    if (start_stream) begin
      read_enable = !window_small[start_slot];
      read_word = window_reference_word[start_slot];
    end else if (active && !end_stream) begin
      read_enable = !stream_small;
      read_word = !continue_stream ? reference_word : double ? reference_word + 10'd2 : reference_word + 10'd1;
      extend_read_yield = !continue_stream && reference_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_loaded <= 1'b0;
    end else begin
      reference_loaded <= read_enable && extend_read_done;
    end
  end

  logic [9:0] read_second;

  assign read_second = read_word + 10'd1;

  always_comb begin
    extend_read_enable = '0;
    extend_read_enable[read_word[1:0]] = read_enable;
    extend_read_enable[read_second[1:0]] = read_enable;
    for (int macro = 0; macro < 4; macro++) begin
      extend_read_row[macro] = (read_word[1:0] == 2'(macro)) ? read_word[8:2] : read_second[8:2];
    end
  end

  // STATUS
  assign stream_active = active;
  assign stream_frontier = stream_position + (stream_first ? {10'd0, stream_lane} : 13'd0);
  assign tracker_base = base;
  assign arriving_base = input_base;

  // CHECKS
  // The window must still hold every beat a step reads.
  property window_holds_step;
    @(posedge clk) disable iff (!rst_n)
      step |-> ((newest - low_word) < 10'd8) && (!stream_small || ((newest - reference_word) < 10'd8));
  endproperty
  assert property (window_holds_step);

  // A reference read never meets a word that a later beat has overwritten.
  property reference_current;
    @(posedge clk) disable iff (!rst_n)
      read_enable |-> ((newest - read_word) < 10'd510);
  endproperty
  assert property (reference_current);

  property window_holds_search;
    @(posedge clk) disable iff (!rst_n)
      (!active && search_arrived) |-> ((newest - search_word) < 10'd8);
  endproperty
  assert property (window_holds_search);

endmodule
