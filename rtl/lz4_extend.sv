// Match extension tracker: follows one six-byte selection at a time, one or two reference words a cycle.
module lz4_extend (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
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
  output logic [9:0]       arriving_base,
  output logic             arriving_open
);

  // Ring words are counted modulo 1024 so that arrival order survives the wrap of the 512-word ring.
  // The window keeps the last eight beats, in the slot of the low three bits of their ring word.

  // WINDOW WRITE
  // A beat's slot also holds the six-byte selection whose extension starts in it: the selection of
  // the beat before that reaches past it, or one of this beat at lane 0 or 1.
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

  logic        here_valid;
  logic        first_next;
  logic        second_next;
  logic        carried;
  logic        start_valid;
  logic [11:0] start_position;
  logic [11:0] start_offset;

  assign here_valid = match_valid[0] && (match_length[2:0] == 3'd6) && (match_lane[2:0] <= 3'd1);
  assign first_next = match_valid[0] && (match_length[2:0] == 3'd6) && (match_lane[2:0] >= 3'd2);
  assign second_next = match_valid[1] && (match_length[5:3] == 3'd6);
  assign carried = carry_valid && !beat_first;
  assign start_valid = carried || here_valid;
  assign start_position = carried ? {beat_index - 9'd1, carry_lane} : {beat_index, match_lane[2:0]};
  assign start_offset = carried ? carry_offset : match_offset[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= 10'h3FF;
      arriving <= '0;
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
        arriving <= arriving + 10'd1;
        if (beat_first) begin
          input_base <= arriving;
        end
        window_last[arriving[2:0]] <= beat_last;
        window_start_valid[arriving[2:0]] <= start_valid;
        arriving_open <= !beat_last;
        carry_valid <= (first_next || second_next) && !beat_last;
      end
    end
  end

  // The beat's registers and each window slot have a clock gate in place of an enable
  logic beat_clk;

  cmp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    ring_write_word <= arriving;
    ring_write_data <= beat_data;
    carry_lane <= first_next ? match_lane[2:0] : match_lane[5:3];
    carry_offset <= first_next ? match_offset[11:0] : match_offset[23:12];
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_data;
    logic [3:0]  slot_count;
    logic [11:0] slot_start;
    logic [11:0] slot_offset;

    cmp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (beat_valid && (arriving[2:0] == 3'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= beat_data;
      slot_count <= beat_count;
      slot_start <= start_position;
      slot_offset <= start_offset;
    end

    assign window_data[slot] = slot_data;
    assign window_count[slot] = slot_count;
    assign window_start[slot] = slot_start;
    assign window_offset[slot] = slot_offset;
  end


  // TRACKER STATE
  // A step compares the current bytes from stream_position on with one or two reference words read
  // in the previous cycle. Its lanes span the low beat and the two after it. Two words a cycle let
  // the tracker regain what a short first step or a search cycle costs it.
  logic        active;
  logic [9:0]  search_word;
  logic [9:0]  search_distance;    // newest - search_word, kept beside it
  logic        stream_small;
  logic [2:0]  stream_shift;
  logic        stream_first;
  logic [2:0]  stream_lane;
  logic [9:0]  stream_beat;        // the beat of the first lane; its lane is the stream shift
  logic [12:0] stream_position;
  logic [9:0]  low_word;
  logic [9:0]  reference_word;
  logic        reference_loaded;
  logic [9:0]  low_distance;       // newest - low_word, kept beside them

  // STEP CONTEXT
  // Everything but the compare itself comes from registers: which beats have arrived, where the
  // block ends, and which lanes count. The last flag, count and start of the step's four beats are
  // kept in registers, formed a cycle ahead for every outcome of the step.
  typedef struct packed {
    logic       last;
    logic [3:0] count;
    logic       start;
  } beat_t;

  beat_t       step_beat [4];
  logic [3:0]  beat_arrived;
  logic [3:0]  beat_final;
  logic [3:0]  beat_in_block;
  logic [3:0]  beat_start;
  logic [3:0]  beat_count_of [4];
  logic        first_half;
  logic        second_half;
  logic        step;
  logic        double;
  logic [15:0] lane_count;
  logic [2:0][15:0] lane_of_beat;
  logic        final_step;
  logic [12:0] block_end;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      beat_arrived[index] = !low_distance[9] && (low_distance >= 10'(index));
      beat_final[index] = beat_arrived[index] && step_beat[index].last;
      beat_count_of[index] = step_beat[index].count;
      beat_start[index] = step_beat[index].start;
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

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [4:0] offset_in_run;
      logic [1:0] beat;
      offset_in_run = {2'b00, stream_shift} + 5'(lane);
      beat = offset_in_run[4:3];
      for (int index = 0; index < 3; index++) begin
        lane_of_beat[index][lane] = (beat == 2'(index));
      end
      lane_count[lane] = beat_in_block[beat]
                         && (!beat_final[beat] || ({1'b0, offset_in_run[2:0]} < beat_count_of[beat]))
                         && ((lane < 8) || double)
                         && (!stream_first || (4'(lane) >= {1'b0, stream_lane}));
    end
  end

  // The step reaches the block's end when the last beat lies wholly under its lanes.
  assign final_step = beat_final[0]
                      || (beat_in_block[1] && beat_final[1] && (double || (beat_count_of[1] <= {1'b0, stream_shift})))
                      || (double && beat_in_block[2] && beat_final[2] && (beat_count_of[2] <= {1'b0, stream_shift}));
  assign stream_position = {stream_beat, stream_shift};
  assign block_end = {stream_beat, 3'b000}
                     + (beat_final[0] ? {9'd0, beat_count_of[0]}
                        : beat_final[1] ? 13'd8 + {9'd0, beat_count_of[1]} : 13'd16 + {9'd0, beat_count_of[2]});

  // STEP COMPARE
  logic [191:0] beat_run;
  logic [127:0] current_bytes;
  logic [127:0] reference_bytes;
  logic [15:0]  differ;
  logic [2:0]   mismatch_beat;
  logic [2:0]   end_beat_first;
  logic         mismatch;

  // The slots of the step's beats and reference words are kept decoded beside the words
  // themselves, so the compare's data selects come straight from registers.
  logic [2:0][7:0] beat_select;
  logic [1:0][7:0] near_select;
  logic [1:0][3:0] macro_select;

  function automatic logic [63:0] window_word(input logic [7:0] select);
    logic [63:0] word;
    word = '0;
    for (int slot = 0; slot < 8; slot++) begin
      word = word | (select[slot] ? window_data[slot] : 64'd0);
    end
    return word;
  endfunction

  function automatic logic [63:0] ring_word(input logic [3:0] select);
    logic [63:0] word;
    word = '0;
    for (int macro = 0; macro < 4; macro++) begin
      word = word | (select[macro] ? ring_read_data[macro] : 64'd0);
    end
    return word;
  endfunction

  function automatic logic [7:0] slot_decode(input logic [2:0] slot);
    return 8'(9'd1 << slot);
  endfunction

  assign beat_run = {window_word(beat_select[2]), window_word(beat_select[1]), window_word(beat_select[0])};
  assign current_bytes = beat_run[{2'b00, stream_shift, 3'b000} +: 128];
  assign reference_bytes = {window_word(near_select[1]) | ring_word(macro_select[1]),
                            window_word(near_select[0]) | ring_word(macro_select[0])};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      differ[lane] = lane_count[lane] && (current_bytes[8 * lane +: 8] != reference_bytes[8 * lane +: 8]);
    end
    for (int index = 0; index < 3; index++) begin
      mismatch_beat[index] = |(differ & lane_of_beat[index]);
    end
  end

  assign mismatch = |mismatch_beat;
  assign end_beat_first[0] = mismatch_beat[0];
  assign end_beat_first[1] = !mismatch_beat[0] && mismatch_beat[1];
  assign end_beat_first[2] = !mismatch_beat[0] && !mismatch_beat[1] && mismatch_beat[2];

  // NEXT STREAM CANDIDATES
  // After an end in beat k of the step the next stream is the six-byte selection whose first
  // extension byte lies in beat k + 1, when that beat has arrived.
  logic [2:0] candidate;
  logic [2:0] candidate_slot [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      candidate_slot[index] = low_word[2:0] + 3'(index + 1);
      candidate[index] = beat_arrived[index + 1] && beat_in_block[index + 1] && beat_start[index + 1];
    end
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
  assign search_arrived = !search_distance[9];
  assign search_next_arrived = !search_distance[9] && (search_distance != 10'd0);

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

  // OUTCOMES
  // The step's outcome is one of a few whose read addresses are known before the compare; the
  // compare only picks one, so the reference read data reaches the macro addresses through the
  // compare and a select alone.
  logic       continue_stream;
  logic       end_stream;
  logic       start_stream;
  logic [2:0] start_after;
  logic       start_search;

  assign continue_stream = step && !mismatch && !final_step;
  assign end_stream = step && (mismatch || final_step);
  assign start_after = {3{active && step}} & end_beat_first & candidate;
  assign start_search = !active && search_found;
  assign start_stream = (start_after != 3'd0) || start_search;

  // NEXT STATE
  logic [12:0] end_position;
  logic [9:0]  after_end_word [3];
  logic [2:0]  after_end_arrived;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      after_end_word[index] = low_word + 10'(index + 1);
      after_end_arrived[index] = beat_arrived[index + 1];
    end
  end

  // The lane adds to the stream position's low bits; the beat part comes from increments formed
  // before the compare.
  logic [9:0]  position_beat [3];
  logic [15:0] first_differ;
  logic [12:0] mismatch_position;

  assign position_beat[0] = stream_beat;
  assign position_beat[1] = stream_beat + 10'd1;
  assign position_beat[2] = stream_beat + 10'd2;

  always_comb begin
    logic seen;
    seen = 1'b0;
    mismatch_position = '0;
    for (int lane = 0; lane < 16; lane++) begin
      logic [4:0] reach;
      reach = {2'b00, stream_shift} + 5'(lane);
      first_differ[lane] = differ[lane] && !seen;
      seen = seen || differ[lane];
      mismatch_position = mismatch_position | (first_differ[lane] ? {position_beat[reach[4:3]], reach[2:0]} : 13'd0);
    end
  end

  assign end_position = mismatch ? mismatch_position : block_end;

  // The search distance follows every move of the search word.
  logic [9:0] arrival;

  assign arrival = {9'd0, beat_valid};

  // The low distance after this cycle's arrival, less one to four words.
  logic [9:0] low_distance_less [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      low_distance_less[index] = low_distance + arrival - 10'(index + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      search_word <= '0;
      search_distance <= 10'h3FF;
      event_valid <= 1'b0;
    end else begin
      event_valid <= end_stream;
      if (start_stream) begin
        active <= 1'b1;
      end else if (end_stream) begin
        active <= 1'b0;
      end
      search_distance <= search_distance + arrival;
      if (end_stream && !start_stream) begin
        if (!mismatch) begin
          // the block ends under this step
          search_word <= beat_final[0] ? after_end_word[0] : beat_final[1] ? after_end_word[1] : after_end_word[2];
          search_distance <= beat_final[0] ? low_distance_less[0] : beat_final[1] ? low_distance_less[1] : low_distance_less[2];
        end else begin
          for (int index = 0; index < 3; index++) begin
            if (end_beat_first[index]) begin
              if (beat_final[index] || !after_end_arrived[index]) begin
                search_word <= after_end_word[index];
                search_distance <= low_distance_less[index];
              end else begin
                search_word <= after_end_word[index] + 10'd1;
                search_distance <= low_distance_less[index + 1];
              end
            end
          end
        end
      end
      if (!active && !search_found && search_arrived) begin
        if (window_last[search_slot] || !search_next_arrived) begin
          search_word <= search_next;
          search_distance <= search_distance + arrival - 10'd1;
        end else begin
          search_word <= search_next + 10'd1;
          search_distance <= search_distance + arrival - 10'd2;
        end
      end
    end
  end

  // A new stream's registers: from the candidate after the mismatch beat, or from the search.
  typedef struct packed {
    logic        near_reference;
    logic [2:0]  shift;
    logic [2:0]  lane;
    logic [9:0]  beat;
    logic [11:0] start;
    logic [9:0]  low_word;
    logic [9:0]  reference_word;
    logic [6:0]  next_row;
    logic [9:0]  distance;
    logic        borrow;
  } stream_t;

  // A stream's registers follow from its selection and the ring word of the beat where its
  // extension starts. The compare lanes line up with whole reference words, so the first lane is the
  // reference's lane, and the lanes may start in the beat before.
  function automatic stream_t stream_of(input logic [2:0] slot, input logic [9:0] word, input logic [9:0] distance);
    stream_t     stream;
    logic [11:0] start;
    logic [11:0] offset;
    logic [2:0]  extension_lane;
    logic        borrow;
    start = window_start[slot];
    offset = window_offset[slot];
    extension_lane = start[2:0] + 3'd6;
    stream.lane = extension_lane - offset[2:0];
    borrow = (extension_lane < stream.lane);
    stream.near_reference = (offset <= 12'd16);
    stream.shift = offset[2:0];
    stream.beat = {1'b0, start[11:3]} + {9'd0, start[2:0] >= 3'd2} - {9'd0, borrow};
    stream.start = start;
    stream.low_word = word - {9'd0, borrow};
    stream.reference_word = word - {9'd0, borrow} - {1'b0, offset[11:3]};
    stream.next_row = 7'((word + 10'd4 - {9'd0, borrow} - {1'b0, offset[11:3]}) >> 2);
    stream.distance = distance + {9'd0, borrow};
    stream.borrow = borrow;
    return stream;
  endfunction

  stream_t stream_after [3];
  stream_t stream_found;
  stream_t stream_new;

  // The search looks at two beats, and each one's stream is formed before the search decides.
  logic found_second;

  assign found_second = (search_found_slot != search_slot);
  stream_t stream_search_first;
  stream_t stream_search_next;

  assign stream_search_first = stream_of(search_slot, search_word, search_distance);
  assign stream_search_next = stream_of(search_next_slot, search_next, search_distance - 10'd1);
  assign stream_found = found_second ? stream_search_next : stream_search_first;

  always_comb begin
    stream_new = start_search ? stream_found : '0;
    for (int index = 0; index < 3; index++) begin
      stream_after[index] = stream_of(candidate_slot[index], low_word + 10'(index + 1), low_distance - 10'(index + 1));
      stream_new = stream_new | (start_after[index] ? stream_after[index] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (end_stream) begin
      event_end <= end_position;
      event_start <= stream_start;
    end
    if (start_stream) begin
      stream_small <= stream_new.near_reference;
      stream_shift <= stream_new.shift;
      stream_first <= 1'b1;
      stream_lane <= stream_new.lane;
      stream_beat <= stream_new.beat;
      stream_start <= stream_new.start;
      low_word <= stream_new.low_word;
      reference_word <= stream_new.reference_word;
      low_distance <= stream_new.distance + {9'd0, beat_valid};
    end else if (continue_stream) begin
      stream_first <= 1'b0;
      stream_beat <= stream_beat + (double ? 10'd2 : 10'd1);
      low_word <= low_word + (double ? 10'd2 : 10'd1);
      reference_word <= reference_word + (double ? 10'd2 : 10'd1);
      low_distance <= low_distance + {9'd0, beat_valid} - (double ? 10'd2 : 10'd1);
    end else begin
      low_distance <= low_distance + {9'd0, beat_valid};
    end
  end

  logic [9:0] next_low_word;
  logic [9:0] next_reference_word;
  logic       next_small;

  always_comb begin
    next_low_word = low_word;
    next_reference_word = reference_word;
    next_small = stream_small;
    if (start_stream) begin
      next_low_word = stream_new.low_word;
      next_reference_word = stream_new.reference_word;
      next_small = stream_new.near_reference;
    end else if (continue_stream) begin
      next_low_word = low_word + (double ? 10'd2 : 10'd1);
      next_reference_word = reference_word + (double ? 10'd2 : 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_select <= '0;
      near_select <= '0;
      macro_select <= '0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        beat_select[index] <= slot_decode(next_low_word[2:0] + 3'(index));
      end
      for (int index = 0; index < 2; index++) begin
        near_select[index] <= next_small ? slot_decode(next_reference_word[2:0] + 3'(index)) : 8'd0;
        macro_select[index] <= next_small ? 4'd0 : 4'(5'd1 << (next_reference_word[1:0] + 2'(index)));
      end
    end
  end

  // NEXT CONTEXT
  // The beats ahead of the step and around the search word, each from the window or from the beat
  // arriving in this cycle; the outcome picks four of them.
  function automatic beat_t window_beat(input logic [2:0] slot);
    return {window_last[slot], window_count[slot], window_start_valid[slot]};
  endfunction

  beat_t arriving_beat;
  beat_t ahead [7];
  beat_t around [6];
  beat_t next_step_beats [4];

  assign arriving_beat = {beat_last, beat_count, start_valid};

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      if (index < 4) begin
        ahead[index] = step_beat[index];
      end else begin
        ahead[index] = window_beat(low_word[2:0] + 3'(index));
      end
      if (beat_valid && (low_distance == 10'(index - 1))) begin
        ahead[index] = arriving_beat;
      end
    end
    for (int index = 0; index < 6; index++) begin
      around[index] = window_beat(search_word[2:0] + 3'(index) - 3'd1);
      if (beat_valid && (search_distance == 10'(index - 2))) begin
        around[index] = arriving_beat;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      beat_t found_first_beat;
      beat_t found_next_beat;
      found_first_beat = stream_search_first.borrow ? around[index] : around[index + 1];
      found_next_beat = stream_search_next.borrow ? around[index + 1] : around[index + 2];
      next_step_beats[index] = ahead[index];
      if (start_search) begin
        next_step_beats[index] = found_second ? found_next_beat : found_first_beat;
      end
      for (int candidate_index = 0; candidate_index < 3; candidate_index++) begin
        if (start_after[candidate_index]) begin
          next_step_beats[index] = ahead[3'(candidate_index + 1) - {2'd0, stream_after[candidate_index].borrow}
                                      + 3'(index)];
        end
      end
      if (continue_stream) begin
        next_step_beats[index] = ahead[(double ? 3'd2 : 3'd1) + 3'(index)];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      step_beat[index] <= next_step_beats[index];
    end
  end

  // REFERENCE READ
  // The words for the next step: the next one or two after a step that continues, the same again
  // while a stream waits for its beats, or the first of a new stream. Two neighbouring words always
  // lie in different macros. While a stream waits it reads at low priority, so that it does not lock
  // the literal readout out; a lost read costs one cycle once the beats are there.
  typedef struct packed {
    logic [3:0]      enable;
    logic [3:0][6:0] row;
  } read_t;

  function automatic read_t read_of(input logic [9:0] word, input logic [6:0] next_row, input logic enable_in);
    read_t read;
    read.enable = '0;
    read.enable[word[1:0]] = enable_in;
    read.enable[2'(word[1:0] + 2'd1)] = enable_in;
    for (int macro = 0; macro < 4; macro++) begin
      read.row[macro] = (word[1:0] > 2'(macro)) ? next_row : word[8:2];
    end
    return read;
  endfunction

  // Rows four words on from the stream's reference word, one and two words after it.
  logic [6:0] reference_next_row;
  logic [6:0] reference_row_after_one;
  logic [6:0] reference_row_after_two;
  logic [9:0] reference_word_one;
  logic [9:0] reference_word_two;

  assign reference_next_row = 7'(reference_word >> 2) + 7'd1;
  assign reference_word_one = reference_word + 10'd1;
  assign reference_word_two = reference_word + 10'd2;
  assign reference_row_after_one = 7'(reference_word_one >> 2) + 7'd1;
  assign reference_row_after_two = 7'(reference_word_two >> 2) + 7'd1;

  read_t read_search;
  read_t read_after [3];
  read_t read_next;
  read_t read_again;
  read_t read_chosen;
  logic  read_wanted;

  assign read_search = found_second ? read_of(stream_search_next.reference_word, stream_search_next.next_row,
                                              !stream_search_next.near_reference)
                                    : read_of(stream_search_first.reference_word, stream_search_first.next_row,
                                              !stream_search_first.near_reference);
  assign read_next = double ? read_of(reference_word + 10'd2, reference_row_after_two, !stream_small)
                            : read_of(reference_word + 10'd1, reference_row_after_one, !stream_small);
  assign read_again = read_of(reference_word, reference_next_row, !stream_small);

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      read_after[index] = read_of(stream_after[index].reference_word, stream_after[index].next_row,
                                  !stream_after[index].near_reference);
    end
  end

  always_comb begin
    read_chosen = start_search ? read_search : '0;
    for (int index = 0; index < 3; index++) begin
      read_chosen = read_chosen | (start_after[index] ? read_after[index] : '0);
    end
    read_chosen = read_chosen | (continue_stream ? read_next : '0) | ((active && !step) ? read_again : '0);
  end

  assign extend_read_enable = read_chosen.enable;
  assign extend_read_row = read_chosen.row;
  assign extend_read_yield = active && !step && reference_loaded;
  assign read_wanted = (read_chosen.enable != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_loaded <= 1'b0;
    end else begin
      reference_loaded <= read_wanted && extend_read_done;
    end
  end

  // STATUS
  assign stream_active = active;
  assign stream_frontier = stream_position + (stream_first ? {10'd0, stream_lane} : 13'd0);
  assign arriving_base = input_base;

  // CHECKS
  // The window must still hold every beat a step reads.
  property window_holds_step;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      step |-> ((newest - low_word) < 10'd8) && (!stream_small || ((newest - reference_word) < 10'd8));
  endproperty
  assert property (window_holds_step);

  // A reference read never meets a word that a later beat has overwritten. The ring writes word
  // newest in this cycle and word r + 512 lands on word r, so a read now finds word r intact while
  // newest - r < 512. The count runs on into the next block, whose beats would break the bound.
  property reference_current;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (active && !end_stream && !stream_small) |-> ((newest - reference_word) < 10'd512);
  endproperty
  assert property (reference_current);

  property start_reference_current;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (start_stream && !stream_new.near_reference) |-> ((newest - stream_new.reference_word) < 10'd512);
  endproperty
  assert property (start_reference_current);

  property window_holds_search;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (!active && search_arrived) |-> ((newest - search_word) < 10'd8);
  endproperty
  assert property (window_holds_search);

endmodule
