// Reconciliation of the selections against the extended matches, and the compressed size of each block.
module lz4_reconcile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [3:0]  beat_count,
  input  logic        beat_last,
  input  logic [8:0]  beat_index,
  input  logic [1:0]  match_valid,
  input  logic [5:0]  match_lane,
  input  logic [23:0] match_offset,
  input  logic [5:0]  match_length,
  input  logic        event_valid,
  input  logic [12:0] event_end,
  input  logic [11:0] event_start,
  input  logic        stream_active,
  input  logic [11:0] stream_start,
  input  logic [12:0] stream_frontier,
  output logic [1:0]  sequence_valid,
  output logic [1:0][12:0] sequence_literals,
  output logic [1:0][11:0] sequence_length,
  output logic [1:0][11:0] sequence_offset,
  output logic [1:0]  sequence_last,
  output logic [4:0]  pending,
  output logic        done_valid,
  output logic [12:0] done_size
);

  localparam int QUEUE_DEPTH = 16;

  // SELECTION QUEUE
  // One entry per selection in position order; a block's last entry carries end_after. A last beat
  // without selections adds an entry that only closes the block.
  logic        queue_select [QUEUE_DEPTH];
  logic [11:0] queue_start [QUEUE_DEPTH];
  logic [11:0] queue_offset [QUEUE_DEPTH];
  logic [2:0]  queue_length [QUEUE_DEPTH];
  logic        queue_end [QUEUE_DEPTH];
  logic [4:0]  queue_write;
  logic [4:0]  queue_read;
  logic [4:0]  queue_count;
  logic [1:0]  push_count;
  logic [1:0]  pop_count;
  logic        first_present;
  logic        second_present;
  logic [3:0]  first_slot;
  logic [3:0]  second_slot;

  logic has_first;
  logic has_second;

  assign has_first = match_valid[0];
  assign has_second = match_valid[0] && match_valid[1];
  assign push_count = !beat_valid ? 2'd0 : has_second ? 2'd2 : (has_first || beat_last) ? 2'd1 : 2'd0;
  assign queue_count = queue_write - queue_read;
  assign first_present = (queue_count != 5'd0);
  assign second_present = (queue_count > 5'd1);
  assign first_slot = queue_read[3:0];
  assign second_slot = queue_read[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    if (beat_valid && (has_first || beat_last)) begin
      queue_select[queue_write[3:0]] <= has_first;
      queue_start[queue_write[3:0]] <= {beat_index, match_lane[2:0]};
      queue_offset[queue_write[3:0]] <= match_offset[11:0];
      queue_length[queue_write[3:0]] <= match_length[2:0];
      queue_end[queue_write[3:0]] <= beat_last && !has_second;
    end
    if (beat_valid && has_second) begin
      queue_select[queue_write[3:0] + 4'd1] <= 1'b1;
      queue_start[queue_write[3:0] + 4'd1] <= {beat_index, match_lane[5:3]};
      queue_offset[queue_write[3:0] + 4'd1] <= match_offset[23:12];
      queue_length[queue_write[3:0] + 4'd1] <= match_length[5:3];
      queue_end[queue_write[3:0] + 4'd1] <= beat_last;
    end
  end

  // BLOCK LENGTHS
  // A block's length is known once its last beat has arrived; until then the newest beat bounds it.
  logic [12:0] length_fifo [4];
  logic [2:0]  length_write;
  logic [2:0]  length_read;
  logic        length_known;
  logic [12:0] length;
  logic [8:0]  newest_index;
  logic [12:0] length_bound;
  logic        length_pop;

  assign length_known = (length_write != length_read);
  assign length = length_fifo[length_read[1:0]];
  assign length_bound = {newest_index, 3'b000} + 13'd9;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      length_fifo[length_write[1:0]] <= {beat_index, 3'b000} + {9'd0, beat_count};
    end
    if (beat_valid) begin
      newest_index <= beat_index;
    end
  end

  // EXTENSION RESULTS
  logic [12:0] event_fifo_end [4];
  logic [11:0] event_fifo_start [4];
  logic [2:0]  event_write;
  logic [2:0]  event_read;
  logic        event_ready;
  logic        event_pop;

  assign event_ready = (event_write != event_read);

  always_ff @(posedge clk) begin
    if (event_valid) begin
      event_fifo_end[event_write[1:0]] <= event_end;
      event_fifo_start[event_write[1:0]] <= event_start;
    end
  end

  // RECONCILIATION STATE
  logic [12:0] covered;
  logic [12:0] anchor;
  logic [9:0]  extension_beat;
  logic        extension_none;
  logic        held_valid;
  logic [12:0] held_match;
  logic [11:0] held_start;
  logic [11:0] held_offset;
  logic        held_special;
  logic        end_pending;

  // One selection against a covered. The result is exact only when decidable is set.
  typedef struct packed {
    logic        skip;
    logic        extend;
    logic        decidable;
    logic        emit;
    logic [12:0] match_start;
    logic [12:0] match_end;
  } verdict_t;

  function automatic verdict_t judge(input logic [11:0] start, input logic [2:0] match_length_in,
                                     input logic [12:0] covered_in, input logic extension_none_in,
                                     input logic [9:0] extension_beat_in, input logic known,
                                     input logic [12:0] block_length, input logic [12:0] bound);
    verdict_t    verdict;
    logic [12:0] end_guess;
    logic [9:0]  first_beat;
    logic [13:0] clipped;
    end_guess = {1'b0, start} + {10'd0, match_length_in};
    first_beat = 10'(({1'b0, start} + 13'd6) >> 3);
    verdict.skip = (end_guess <= covered_in);
    verdict.extend = !verdict.skip && (match_length_in == 3'd6) && (extension_none_in || (first_beat > extension_beat_in));
    verdict.match_start = ({1'b0, start} > covered_in) ? {1'b0, start} : covered_in;
    verdict.decidable = known || (({1'b0, verdict.match_start} + 14'd12 <= {1'b0, bound})
                                  && ({1'b0, end_guess} + 14'd5 <= {1'b0, bound}));
    clipped = (known && ({1'b0, end_guess} + 14'd5 > {1'b0, block_length})) ? {1'b0, block_length} - 14'd5 : {1'b0, end_guess};
    verdict.match_end = clipped[12:0];
    verdict.emit = !(known && ({1'b0, verdict.match_start} + 14'd12 > {1'b0, block_length}))
                   && ({1'b0, verdict.match_end} >= {1'b0, verdict.match_start} + 14'd4);
    return verdict;
  endfunction

  verdict_t first_verdict;
  verdict_t second_verdict;
  logic     first_done;
  logic     first_emits;

  assign first_verdict = judge(queue_start[first_slot], queue_length[first_slot], covered, extension_none,
                               extension_beat, length_known, length, length_bound);
  // A selection that follows an emitted selection of the same cycle starts at or after its end, so
  // it sees no covered at all.
  assign first_emits = queue_select[first_slot] && !first_verdict.skip && !first_verdict.extend
                       && first_verdict.emit;
  assign second_verdict = judge(queue_start[second_slot], queue_length[second_slot],
                                first_emits ? 13'd0 : covered, extension_none, extension_beat,
                                length_known, length, length_bound);

  // HELD EXTENSION
  logic [12:0] held_end;
  logic        held_decidable;
  logic [13:0] held_clipped;
  logic [12:0] held_match_end;
  logic        held_emit;
  logic        held_tracking;

  assign held_end = held_special ? length : event_fifo_end[event_read[1:0]];
  assign held_decidable = length_known || (({1'b0, held_match} + 14'd12 <= {1'b0, length_bound})
                                           && ({1'b0, held_end} + 14'd5 <= {1'b0, length_bound}));
  assign held_clipped = (length_known && ({1'b0, held_end} + 14'd5 > {1'b0, length})) ? {1'b0, length} - 14'd5 : {1'b0, held_end};
  assign held_match_end = held_clipped[12:0];
  assign held_emit = !(length_known && ({1'b0, held_match} + 14'd12 > {1'b0, length}))
                     && ({1'b0, held_match_end} >= {1'b0, held_match} + 14'd4);
  // While the tracker still follows the held match past its start plus four, every later
  // selection that ends inside the matched bytes is dropped whatever the match's end.
  assign held_tracking = stream_active && (stream_start == held_start)
                         && ({1'b0, stream_frontier} >= {1'b0, held_match} + 14'd4);

  // IMMEDIATE CLOSE
  // When the tracker has already reported the first selection's extension, it closes at once.
  logic [12:0] direct_end;
  logic        direct_decidable;
  logic [13:0] direct_clipped;
  logic [12:0] direct_match_end;
  logic        direct_emit;
  logic        direct_special;
  logic        direct_ready;

  assign direct_special = length_known && (({1'b0, queue_start[first_slot]} + 13'd6) == length) && (length[2:0] == 3'd0);
  assign direct_end = direct_special ? length : event_fifo_end[event_read[1:0]];
  assign direct_ready = direct_special || event_ready;
  assign direct_decidable = length_known || (({1'b0, first_verdict.match_start} + 14'd12 <= {1'b0, length_bound})
                                             && ({1'b0, direct_end} + 14'd5 <= {1'b0, length_bound}));
  assign direct_clipped = (length_known && ({1'b0, direct_end} + 14'd5 > {1'b0, length})) ? {1'b0, length} - 14'd5 : {1'b0, direct_end};
  assign direct_match_end = direct_clipped[12:0];
  assign direct_emit = !(length_known && ({1'b0, first_verdict.match_start} + 14'd12 > {1'b0, length}))
                       && ({1'b0, direct_match_end} >= {1'b0, first_verdict.match_start} + 14'd4);

  // STEP
  logic [1:0]        next_valid;
  logic [1:0][12:0]  next_literals;
  logic [1:0][11:0]  next_length;
  logic [1:0][11:0]  next_offset;
  logic [1:0]        next_last;
  logic [12:0]       next_covered;
  logic [12:0]       next_anchor;
  logic [9:0]        next_extension_beat;
  logic              next_extension_none;
  logic              next_held_valid;
  logic              next_end_pending;
  logic              take_held;

  always_comb begin
    next_valid = '0;
    next_literals = '0;
    next_length = '0;
    next_offset = '0;
    next_last = '0;
    next_covered = covered;
    next_anchor = anchor;
    next_extension_beat = extension_beat;
    next_extension_none = extension_none;
    next_held_valid = held_valid;
    next_end_pending = end_pending;
    take_held = 1'b0;
    pop_count = 2'd0;
    event_pop = 1'b0;
    length_pop = 1'b0;

    if (end_pending && !held_valid) begin
      // BLOCK END
      next_valid[0] = 1'b1;
      next_literals[0] = length - anchor;
      next_last[0] = 1'b1;
      next_covered = '0;
      next_anchor = '0;
      next_extension_none = 1'b1;
      next_end_pending = 1'b0;
      length_pop = 1'b1;
    end else if (held_valid) begin
      if ((held_special || event_ready) && held_decidable) begin
        // HELD MATCH CLOSES
        if (held_emit) begin
          next_valid[0] = 1'b1;
          next_literals[0] = held_match - anchor;
          next_length[0] = 12'(held_match_end - held_match);
          next_offset[0] = held_offset;
          next_covered = held_match_end;
          next_anchor = held_match_end;
        end
        next_extension_beat = held_end[12:3];
        next_extension_none = 1'b0;
        next_held_valid = 1'b0;
        event_pop = !held_special;
      end else if (!held_special && !event_ready && held_tracking) begin
        // DROP SELECTIONS INSIDE THE HELD MATCH
        if (first_present && queue_select[first_slot]
            && ({1'b0, queue_start[first_slot]} + {10'd0, queue_length[first_slot]} <= stream_frontier)) begin
          pop_count = 2'd1;
          next_end_pending = queue_end[first_slot];
          if (!queue_end[first_slot] && second_present && queue_select[second_slot]
              && ({1'b0, queue_start[second_slot]} + {10'd0, queue_length[second_slot]} <= stream_frontier)) begin
            pop_count = 2'd2;
            next_end_pending = queue_end[second_slot];
          end
        end
      end
    end else if (first_present) begin
      if (!queue_select[first_slot]) begin
        pop_count = 2'd1;
        next_end_pending = 1'b1;
      end else if (first_verdict.skip) begin
        pop_count = 2'd1;
        next_end_pending = queue_end[first_slot];
      end else if (first_verdict.extend && direct_ready && direct_decidable) begin
        pop_count = 2'd1;
        next_end_pending = queue_end[first_slot];
        if (direct_emit) begin
          next_valid[0] = 1'b1;
          next_literals[0] = first_verdict.match_start - anchor;
          next_length[0] = 12'(direct_match_end - first_verdict.match_start);
          next_offset[0] = queue_offset[first_slot];
          next_covered = direct_match_end;
          next_anchor = direct_match_end;
        end
        next_extension_beat = direct_end[12:3];
        next_extension_none = 1'b0;
        event_pop = !direct_special;
      end else if (first_verdict.extend) begin
        take_held = 1'b1;
        next_held_valid = 1'b1;
        pop_count = 2'd1;
        next_end_pending = queue_end[first_slot];
      end else if (first_verdict.decidable) begin
        pop_count = 2'd1;
        next_end_pending = queue_end[first_slot];
        if (first_verdict.emit) begin
          next_valid[0] = 1'b1;
          next_literals[0] = first_verdict.match_start - anchor;
          next_length[0] = 12'(first_verdict.match_end - first_verdict.match_start);
          next_offset[0] = queue_offset[first_slot];
          next_covered = first_verdict.match_end;
          next_anchor = first_verdict.match_end;
        end
      end
      // SECOND SELECTION OF THE CYCLE
      if ((pop_count == 2'd1) && !take_held && !first_verdict.extend && queue_select[first_slot] && !queue_end[first_slot]
          && second_present && queue_select[second_slot] && !second_verdict.extend
          && (second_verdict.skip || second_verdict.decidable)) begin
        pop_count = 2'd2;
        next_end_pending = queue_end[second_slot];
        if (!second_verdict.skip && second_verdict.emit) begin
          next_valid[1] = 1'b1;
          next_literals[1] = second_verdict.match_start - (first_emits ? first_verdict.match_end : anchor);
          next_length[1] = 12'(second_verdict.match_end - second_verdict.match_start);
          next_offset[1] = queue_offset[second_slot];
          next_covered = second_verdict.match_end;
          next_anchor = second_verdict.match_end;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      length_write <= '0;
      length_read <= '0;
      event_write <= '0;
      event_read <= '0;
      covered <= '0;
      anchor <= '0;
      extension_none <= 1'b1;
      held_valid <= 1'b0;
      end_pending <= 1'b0;
      sequence_valid <= '0;
    end else begin
      queue_write <= queue_write + {3'd0, push_count};
      queue_read <= queue_read + {3'd0, pop_count};
      length_write <= length_write + {2'd0, beat_valid && beat_last};
      length_read <= length_read + {2'd0, length_pop};
      event_write <= event_write + {2'd0, event_valid};
      event_read <= event_read + {2'd0, event_pop};
      covered <= next_covered;
      anchor <= next_anchor;
      extension_none <= next_extension_none;
      held_valid <= next_held_valid;
      end_pending <= next_end_pending;
      sequence_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    extension_beat <= next_extension_beat;
    sequence_literals <= next_literals;
    sequence_length <= next_length;
    sequence_offset <= next_offset;
    sequence_last <= next_last;
    if (take_held) begin
      held_match <= first_verdict.match_start;
      held_start <= queue_start[first_slot];
      held_offset <= queue_offset[first_slot];
      held_special <= length_known && (({1'b0, queue_start[first_slot]} + 13'd6) == length) && (length[2:0] == 3'd0);
    end
  end

  assign pending = queue_count;

  // COMPRESSED SIZE
  // A sequence writes its token, the literal length bytes, the literals, the offset and the match
  // length bytes; the block's last sequence has no offset and no match.
  function automatic logic [4:0] length_bytes(input logic [12:0] value);
    logic [12:0] excess;
    logic [13:0] quotient;
    if (value < 13'd15) begin
      return 5'd0;
    end
    excess = value - 13'd15;
    quotient = ({1'b0, excess} + 14'd1 + {9'd0, excess[12:8]}) >> 8;
    return 5'(quotient) + 5'd1;
  endfunction

  function automatic logic [13:0] sequence_size(input logic [12:0] literals, input logic [11:0] match_length_in,
                                                input logic last);
    logic [13:0] size;
    size = 14'd1 + {9'd0, length_bytes(literals)} + {1'b0, literals};
    if (!last) begin
      size = size + 14'd2 + {9'd0, length_bytes({1'b0, match_length_in} - 13'd4)};
    end
    return size;
  endfunction

  logic [1:0]  size_valid;
  logic [13:0] size_first;
  logic [13:0] size_second;
  logic        size_last;
  logic [13:0] size_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= '0;
      size_total <= '0;
      done_valid <= 1'b0;
    end else begin
      size_valid <= sequence_valid;
      done_valid <= size_valid[0] && size_last;
      if (size_valid[0] && size_last) begin
        size_total <= '0;
      end else begin
        size_total <= size_total + (size_valid[0] ? size_first : 14'd0) + (size_valid[1] ? size_second : 14'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    size_first <= sequence_size(sequence_literals[0], sequence_length[0], sequence_last[0]);
    size_second <= sequence_size(sequence_literals[1], sequence_length[1], 1'b0);
    size_last <= sequence_last[0];
    done_size <= 13'(size_total + size_first);
  end

  // CHECKS
  property queue_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      ({1'b0, queue_count} + {4'd0, push_count}) <= 6'(QUEUE_DEPTH);
  endproperty
  assert property (queue_no_overflow);

  property queue_no_underflow;
    @(posedge clk) disable iff (!rst_n)
      {3'd0, pop_count} <= queue_count;
  endproperty
  assert property (queue_no_underflow);

  property event_matches_held;
    @(posedge clk) disable iff (!rst_n)
      (event_pop && held_valid) |-> (event_fifo_start[event_read[1:0]] == held_start);
  endproperty
  assert property (event_matches_held);

  property event_matches_direct;
    @(posedge clk) disable iff (!rst_n)
      (event_pop && !held_valid) |-> (event_fifo_start[event_read[1:0]] == queue_start[first_slot]);
  endproperty
  assert property (event_matches_direct);

  property event_fifo_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      event_valid |-> ((event_write - event_read) < 3'd4);
  endproperty
  assert property (event_fifo_no_overflow);

  property length_fifo_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      (beat_valid && beat_last) |-> ((length_write - length_read) < 3'd4);
  endproperty
  assert property (length_fifo_no_overflow);

endmodule
