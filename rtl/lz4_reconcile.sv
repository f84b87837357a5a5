// Reconciliation of the selections against the extended matches, and the compressed size of each block.
module lz4_reconcile #(
  parameter int RECORD_DEPTH = 12,
  parameter int SPILL_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_enable,
  input  logic             beat_valid,
  input  logic [3:0]       beat_count,
  input  logic             beat_last,
  input  logic [8:0]       beat_index,
  input  logic [1:0]       match_valid,
  input  logic [5:0]       match_lane,
  input  logic [23:0]      match_offset,
  input  logic [5:0]       match_length,
  input  logic             event_valid,
  input  logic [12:0]      event_end,
  input  logic [11:0]      event_start,
  input  logic             stream_active,
  input  logic [11:0]      stream_start,
  input  logic [12:0]      stream_frontier,
  input  logic             hold,
  output logic [1:0]       sequence_valid,
  output logic [1:0][12:0] sequence_literals,
  output logic [1:0][11:0] sequence_length,
  output logic [1:0][11:0] sequence_offset,
  output logic [1:0]       sequence_last,
  output logic [4:0]       record_count,
  output logic [5:0]       event_waiting,
  output logic             done_valid,
  output logic [12:0]      done_size
);

  localparam int RECORD_BITS = $clog2(RECORD_DEPTH);

  // RECORD QUEUE
  // One record per beat that carries a selection or ends a block, in beat order. The two oldest
  // records wait in registers; a new record passes the array when they have room.
  typedef struct packed {
    logic [8:0]  beat;
    logic        last;
    logic [1:0]  present;
    logic [2:0]  lane0;
    logic [11:0] offset0;
    logic [2:0]  length0;
    logic [2:0]  lane1;
    logic [11:0] offset1;
    logic [2:0]  length1;
  } record_t;

  record_t              record_array [RECORD_DEPTH];
  logic [RECORD_BITS-1:0] record_write;
  logic [RECORD_BITS-1:0] record_read;
  logic [RECORD_BITS-1:0] record_read_next;
  logic                 record_push;
  record_t              record_arriving;
  record_t              record_oldest;
  record_t              record_second;
  record_t              head_record;
  record_t              next_record;
  logic                 head_record_valid;
  logic                 next_record_valid;
  logic                 record_half;

  assign record_push = beat_valid && (match_valid[0] || beat_last);
  assign record_arriving = {beat_index, beat_last, match_valid[0] && match_valid[1], match_valid[0],
                            match_lane[2:0], match_offset[11:0], match_length[2:0],
                            match_lane[5:3], match_offset[23:12], match_length[5:3]};
  // record_count is kept beside the pointers.
  // The array's indices wrap at its depth, which need not be a power of two.
  function automatic logic [RECORD_BITS-1:0] record_step(input logic [RECORD_BITS-1:0] index, input logic [1:0] step);
    logic [RECORD_BITS:0] sum;
    sum = {1'b0, index} + {{(RECORD_BITS-1){1'b0}}, step};
    return (sum >= (RECORD_BITS+1)'(RECORD_DEPTH)) ? RECORD_BITS'(sum - (RECORD_BITS+1)'(RECORD_DEPTH)) : sum[RECORD_BITS-1:0];
  endfunction

  assign record_read_next = record_step(record_read, 2'd1);
  assign record_oldest = record_array[record_read];
  assign record_second = record_array[record_read_next];

  // Each record has a clock gate in place of an enable on its data flops
  for (genvar slot = 0; slot < RECORD_DEPTH; slot++) begin : g_record
    logic    record_clk;
    record_t record;

    cmp_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_push && (record_write == RECORD_BITS'(slot))),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= record_arriving;
    end

    assign record_array[slot] = record;
  end

  // BLOCK LENGTHS
  // The length of each block whose last beat has arrived; the oldest stays in the first register,
  // with the bounds the end rules compare against.
  typedef struct packed {
    logic [12:0] total;
    logic [13:0] less5;
    logic [13:0] less12;
  } length_t;

  logic [12:0] length_queue [4];
  logic [2:0]  length_count;
  logic        known;
  length_t     length_head;
  logic        length_pop;
  logic [12:0] arriving_length;
  logic [2:0]  length_kept;
  logic [12:0] head_total_next;

  assign arriving_length = {beat_index, 3'b000} + {9'd0, beat_count};
  assign known = (length_count != 3'd0);
  assign length_kept = length_count - {2'd0, length_pop};
  assign head_total_next = (length_kept == 3'd0) ? arriving_length : length_pop ? length_queue[1] : length_queue[0];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (beat_valid && beat_last && (length_kept == 3'(slot))) begin
        length_queue[slot] <= arriving_length;
      end else if (length_pop && (slot < 3)) begin
        length_queue[slot] <= length_queue[slot + 1];
      end
    end
    length_head.total <= head_total_next;
    length_head.less5 <= {1'b0, head_total_next} - 14'd5;
    length_head.less12 <= {1'b0, head_total_next} - 14'd12;
  end

  // Until a block's length is known its newest beat bounds it: a later beat holds at least one byte.
  logic [13:0] bound_less12;
  logic [12:0] bound_less5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_less12 <= '0;
      bound_less5 <= '0;
    end else if (beat_valid) begin
      bound_less12 <= {1'b0, beat_index, 3'b000} - 14'd3;
      bound_less5 <= {beat_index, 3'b000} + 13'd4;
    end
  end

  // ENTRIES
  // The two oldest selections wait in entry registers with their verdicts against the block end
  // prepared a cycle ahead; only the comparisons with the cover and the extension beat are left
  // for the step.
  typedef struct packed {
    logic        select;
    logic        final_entry;
    logic [11:0] start;
    logic [12:0] guess_end;
    logic [9:0]  first_beat;
    logic        six;
    logic [11:0] offset;
  } entry_t;

  typedef struct packed {
    logic        decided;
    logic        start_bounded;
    logic        end_bounded;
    logic        emits;
    logic        special;
    logic [12:0] match_end;
  } verdict_t;

  function automatic entry_t from_record(input record_t source, input logic second);
    entry_t      entry;
    logic [2:0]  lane;
    logic [2:0]  length_in;
    lane = second ? source.lane1 : source.lane0;
    length_in = second ? source.length1 : source.length0;
    entry.select = second || source.present[0];
    entry.final_entry = source.last && (second || !source.present[1]);
    entry.start = {source.beat, lane};
    entry.guess_end = {1'b0, source.beat, lane} + {10'd0, length_in};
    entry.first_beat = {1'b0, source.beat} + {9'd0, lane >= 3'd2};
    entry.six = (length_in == 3'd6);
    entry.offset = second ? source.offset1 : source.offset0;
    return entry;
  endfunction

  // A selection that starts where it was selected: the block end may clip or drop it.
  function automatic verdict_t judge(input entry_t entry, input logic known_in, input length_t bounds,
                                     input logic [13:0] bound12, input logic [12:0] bound5);
    verdict_t verdict;
    verdict.match_end = (known_in && ($signed({1'b0, entry.guess_end}) > $signed(bounds.less5))) ? bounds.less5[12:0]
                                                                                                : entry.guess_end;
    verdict.start_bounded = ($signed({2'b00, entry.start}) <= $signed(bound12));
    verdict.end_bounded = (entry.guess_end <= bound5);
    verdict.decided = known_in || (verdict.start_bounded && verdict.end_bounded);
    verdict.emits = !known_in || ($signed({2'b00, entry.start}) <= $signed(bounds.less12));
    // the extension would start at the block end, where the tracker has no beat to report it
    verdict.special = known_in && (({1'b0, entry.start} + 13'd6) == bounds.total) && (bounds.total[2:0] == 3'd0);
    return verdict;
  endfunction

  entry_t   entry0;
  entry_t   entry1;
  logic     entry0_valid;
  logic     entry1_valid;
  logic     entry0_fresh;
  logic     entry1_fresh;
  verdict_t verdict0;
  verdict_t verdict1;

  // STEP STATE
  logic [12:0] covered;
  logic [13:0] covered4;
  logic        extension_valid;
  logic [9:0]  extension_beat;
  logic        end_pending;

  // HELD EXTENSION
  logic        take_held;
  logic        held_valid;
  logic [11:0] held_start;
  logic [12:0] held_match;
  logic [13:0] held_match4;
  logic [11:0] held_offset;

  // EXTENSION RESULTS
  // The oldest result stays in the first register.
  logic [12:0] event_queue_end [4];
  logic [11:0] event_queue_start [4];
  logic [2:0]  event_count;
  logic [2:0]  event_kept;
  logic        event_stored;
  logic        event_here;
  logic [12:0] event_head;
  logic        event_pop;
  logic        event_enter;
  logic [12:0] event_enter_end;
  logic [11:0] event_enter_start;

  assign event_stored = (event_count != 3'd0);
  assign event_here = event_stored || event_valid;
  assign event_head = event_stored ? event_queue_end[0] : event_end;
  assign event_kept = event_count - {2'd0, event_pop};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (event_enter && (event_kept == 3'(slot))) begin
        event_queue_end[slot] <= event_enter_end;
        event_queue_start[slot] <= event_enter_start;
      end else if (event_pop && (slot < 3)) begin
        event_queue_end[slot] <= event_queue_end[slot + 1];
        event_queue_start[slot] <= event_queue_start[slot + 1];
      end
    end
  end

  // RESULT SPILL
  // While the step is held the tracker goes on, so results wait behind the four registers in a
  // spill queue. A result goes to the spill once three registers are taken, and the spill's oldest
  // moves up whenever a register is free, so the head registers keep two results or more while
  // the spill holds any, and a result that arrives at an emptier head always enters them directly.
  localparam int SPILL_BITS = $clog2(SPILL_DEPTH);

  logic [SPILL_BITS:0]   spill_write;
  logic [SPILL_BITS:0]   spill_read;
  logic [SPILL_BITS:0]   spill_count;
  logic                  spill_waiting;
  logic                  spill_push;
  logic                  spill_take;
  logic [12:0]           spill_end [SPILL_DEPTH];
  logic [11:0]           spill_start [SPILL_DEPTH];

  assign spill_count = spill_write - spill_read;
  assign spill_waiting = (spill_count != '0);
  assign spill_push = event_valid && (spill_waiting || (event_count >= 3'd3));
  assign spill_take = spill_waiting && (event_kept < 3'd4);
  assign event_enter = spill_take || (event_valid && !spill_push);
  assign event_enter_end = spill_waiting ? spill_end[spill_read[SPILL_BITS-1:0]] : event_end;
  assign event_enter_start = spill_waiting ? spill_start[spill_read[SPILL_BITS-1:0]] : event_start;
  assign event_waiting = 6'(event_count) + 6'(spill_count);

  // Each spill entry has a clock gate in place of an enable on its data flops
  for (genvar slot = 0; slot < SPILL_DEPTH; slot++) begin : g_spill
    logic        spill_clk;
    logic [12:0] entry_end;
    logic [11:0] entry_start;

    cmp_clock_gate u_spill_gate (
      .clk         (clk),
      .enable      (spill_push && (spill_write[SPILL_BITS-1:0] == SPILL_BITS'(slot))),
      .test_enable (test_enable),
      .gated_clk   (spill_clk)
    );

    always_ff @(posedge spill_clk) begin
      entry_end <= event_end;
      entry_start <= event_start;
    end

    assign spill_end[slot] = entry_end;
    assign spill_start[slot] = entry_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_write <= '0;
      spill_read <= '0;
    end else begin
      spill_write <= spill_write + (SPILL_BITS+1)'(spill_push);
      spill_read <= spill_read + (SPILL_BITS+1)'(spill_take);
    end
  end

  // The head result's bounds are prepared a cycle ahead for the result that will be at the head.
  typedef struct packed {
    logic known;
    logic bounded;
    logic clipped;
    logic bound12;
    logic length12;
  } head_t;

  function automatic head_t head_bounds(input logic [12:0] extended_end, input logic known_in, input length_t bounds,
                                        input logic [13:0] bound12, input logic [12:0] bound5);
    head_t result;
    result.known = known_in;
    result.bounded = (extended_end <= bound5);
    result.clipped = ($signed({1'b0, extended_end}) > $signed(bounds.less5));
    result.bound12 = ($signed({1'b0, extended_end}) <= $signed(bound12));
    result.length12 = ($signed({1'b0, extended_end}) <= $signed(bounds.less12));
    return result;
  endfunction

  head_t head_flags;
  head_t head_of_first;
  head_t head_of_second;
  head_t head_of_arriving;

  assign head_of_first = head_bounds(event_queue_end[0], known, length_head, bound_less12, bound_less5);
  assign head_of_second = head_bounds(event_queue_end[1], known, length_head, bound_less12, bound_less5);
  assign head_of_arriving = head_bounds(event_end, known, length_head, bound_less12, bound_less5);

  always_ff @(posedge clk) begin
    if (event_pop) begin
      head_flags <= (event_count > 3'd1) ? head_of_second : head_of_arriving;
    end else begin
      head_flags <= event_stored ? head_of_first : head_of_arriving;
    end
  end

  // CLOSE VERDICT
  // A held match closes on a verdict prepared a cycle earlier from the held registers and the head
  // result.
  typedef struct packed {
    logic        known;
    logic        ready;
    logic        special;
    logic        decided;
    logic        emits;
    logic [12:0] match_end;
    logic [13:0] match_end4;
    logic        end_bound12;
    logic        end_length12;
    logic [9:0]  beat;
  } close_t;

  close_t close_now;

  always_ff @(posedge clk) begin
    logic [12:0] extended_end;
    close_now.known <= known;
    close_now.special <= known && (({1'b0, held_start} + 13'd6) == length_head.total) && (length_head.total[2:0] == 3'd0);
    extended_end = (known && (({1'b0, held_start} + 13'd6) == length_head.total) && (length_head.total[2:0] == 3'd0))
                   ? length_head.total : event_head;
    close_now.ready <= (known && (({1'b0, held_start} + 13'd6) == length_head.total) && (length_head.total[2:0] == 3'd0))
                       || event_here;
    // the held registers take a new match at the end of this cycle
    if (take_held) begin
      close_now.ready <= 1'b0;
    end
    close_now.decided <= known || (($signed({1'b0, held_match}) <= $signed(bound_less12)) && (extended_end <= bound_less5));
    close_now.emits <= (!known || ($signed({1'b0, held_match}) <= $signed(length_head.less12)))
                       && ({1'b0, extended_end} >= held_match4);
    close_now.match_end <= (known && ($signed({1'b0, extended_end}) > $signed(length_head.less5))) ? length_head.less5[12:0]
                                                                                                 : extended_end;
    close_now.match_end4 <= ((known && ($signed({1'b0, extended_end}) > $signed(length_head.less5))) ? length_head.less5
                                                                                                   : {1'b0, extended_end})
                            + 14'd4;
    close_now.end_bound12 <= !(known && ($signed({1'b0, extended_end}) > $signed(length_head.less5)))
                             && ($signed({1'b0, extended_end}) <= $signed(bound_less12));
    close_now.end_length12 <= !(known && ($signed({1'b0, extended_end}) > $signed(length_head.less5)))
                              && ($signed({1'b0, extended_end}) <= $signed(length_head.less12));
    close_now.beat <= extended_end[12:3];
  end

  // TRACKER VIEW
  // A registered view of the tracker: its frontier only grows within a stream, so a cycle-old view
  // never drops a selection that the extension does not cover.
  logic        track_active;
  logic [11:0] track_start;
  logic [12:0] track_frontier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_active <= 1'b0;
    end else begin
      track_active <= stream_active;
    end
    track_start <= stream_start;
    track_frontier <= stream_frontier;
  end

  // COVER BOUNDS
  // A selection that starts inside the last extended match is shortened to start at the cover; the
  // cover's own bounds are kept beside it, from the close verdict or formed again every cycle.
  logic cover_bounds_valid;
  logic cover_known;
  logic cover_bound12;
  logic cover_length12;

  // COMPARISONS WITH THE COVER
  logic skip0;
  logic skip1;
  logic overlap0;
  logic overlap1;
  logic extend0;
  logic extend1;
  logic tracking;
  logic inside0;
  logic inside1;
  logic decided0;
  logic decided1;
  logic emits0;
  logic emits1;

  assign skip0 = (entry0.guess_end <= covered);
  assign skip1 = (entry1.guess_end <= covered);
  assign overlap0 = ({1'b0, entry0.start} < covered);
  assign overlap1 = ({1'b0, entry1.start} < covered);
  assign extend0 = entry0.six && (!extension_valid || (entry0.first_beat > extension_beat));
  assign extend1 = entry1.six && (!extension_valid || (entry1.first_beat > extension_beat));
  assign tracking = track_active && (track_start == held_start) && ({1'b0, track_frontier} >= held_match4);
  assign inside0 = entry0.select && (entry0.guess_end <= track_frontier);
  assign inside1 = entry1.select && (entry1.guess_end <= track_frontier);

  // The shortened verdict: decided once the cover's bounds are, and written if four bytes remain.
  assign decided0 = !overlap0 ? verdict0.decided
                    : cover_bounds_valid && (known ? cover_known : (cover_bound12 && verdict0.end_bounded));
  assign decided1 = !overlap1 ? verdict1.decided
                    : cover_bounds_valid && (known ? cover_known : (cover_bound12 && verdict1.end_bounded));
  assign emits0 = !overlap0 ? verdict0.emits : ((!known || cover_length12) && ({1'b0, entry0.guess_end} >= covered4));
  assign emits1 = !overlap1 ? verdict1.emits : ((!known || cover_length12) && ({1'b0, entry1.guess_end} >= covered4));

  // DIRECT CLOSE
  // A selection whose extension is already reported closes at once unless it is shortened.
  logic        direct_ready;
  logic        direct_decided;
  logic        direct_clipped;
  logic [12:0] direct_match_end;
  logic [13:0] direct_match_end4;
  logic [9:0]  direct_beat;
  logic        second_direct_ready;
  logic        second_direct_decided;
  logic        second_direct_clipped;
  logic [12:0] second_direct_match_end;
  logic [13:0] second_direct_match_end4;
  logic [9:0]  second_direct_beat;

  assign direct_ready = verdict0.special || event_stored;
  assign direct_decided = (known && head_flags.known) || (verdict0.start_bounded && head_flags.bounded);
  assign direct_clipped = verdict0.special || (known && head_flags.known && head_flags.clipped);
  assign direct_match_end = direct_clipped ? length_head.less5[12:0] : event_head;
  assign direct_match_end4 = {1'b0, direct_match_end} + 14'd4;
  assign direct_beat = verdict0.special ? length_head.total[12:3] : event_head[12:3];

  // A first selection that starts inside the last extended match closes at once too, from the
  // cover's bounds, unless its extension would start at the block end.
  logic shortened_decided;
  logic shortened_emits;
  logic direct_emits;

  assign shortened_decided = cover_bounds_valid && (known ? (head_flags.known && cover_known)
                                                          : (cover_bound12 && head_flags.bounded));
  assign shortened_emits = (!known || cover_length12) && ({1'b0, event_head} >= covered4);
  assign direct_emits = overlap0 ? shortened_emits : verdict0.emits;
  assign second_direct_ready = verdict1.special || event_stored;
  assign second_direct_decided = (known && head_flags.known) || (verdict1.start_bounded && head_flags.bounded);
  assign second_direct_clipped = verdict1.special || (known && head_flags.known && head_flags.clipped);
  assign second_direct_match_end = second_direct_clipped ? length_head.less5[12:0] : event_head;
  assign second_direct_match_end4 = {1'b0, second_direct_match_end} + 14'd4;
  assign second_direct_beat = verdict1.special ? length_head.total[12:3] : event_head[12:3];

  // SEQUENCE CANDIDATES
  // Every sequence the step may write is formed in parallel; the step only picks.
  typedef struct packed {
    logic [12:0] literals;
    logic [11:0] length;
    logic [11:0] offset;
    logic        last;
  } sequence_t;

  sequence_t held_sequence;
  sequence_t first_sequence;
  sequence_t first_shortened;
  sequence_t second_after_cover;
  sequence_t second_shortened;
  sequence_t second_after_first;
  sequence_t direct_sequence;
  sequence_t direct_shortened;
  sequence_t end_after_cover;
  sequence_t end_after_direct;
  sequence_t end_after_held;
  sequence_t end_after_first;
  sequence_t end_after_second;
  sequence_t second_direct_after_cover;
  sequence_t second_direct_after_first;
  sequence_t end_after_second_direct;

  assign held_sequence = {held_match - covered, 12'(close_now.match_end - held_match), held_offset, 1'b0};
  assign first_sequence = {{1'b0, entry0.start} - covered, 12'(verdict0.match_end - {1'b0, entry0.start}), entry0.offset, 1'b0};
  assign first_shortened = {13'd0, 12'(verdict0.match_end - covered), entry0.offset, 1'b0};
  assign second_after_cover = {{1'b0, entry1.start} - covered, 12'(verdict1.match_end - {1'b0, entry1.start}),
                               entry1.offset, 1'b0};
  assign second_shortened = {13'd0, 12'(verdict1.match_end - covered), entry1.offset, 1'b0};
  assign second_after_first = {{1'b0, entry1.start} - verdict0.match_end, 12'(verdict1.match_end - {1'b0, entry1.start}),
                               entry1.offset, 1'b0};
  assign direct_shortened = {13'd0, 12'(direct_match_end - covered), entry0.offset, 1'b0};
  assign direct_sequence = {{1'b0, entry0.start} - covered, 12'(direct_match_end - {1'b0, entry0.start}), entry0.offset, 1'b0};
  assign end_after_cover = {length_head.total - covered, 24'd0, 1'b1};
  assign end_after_direct = {length_head.total - direct_match_end, 24'd0, 1'b1};
  assign end_after_held = {length_head.total - close_now.match_end, 24'd0, 1'b1};
  assign end_after_first = {length_head.total - verdict0.match_end, 24'd0, 1'b1};
  assign end_after_second = {length_head.total - verdict1.match_end, 24'd0, 1'b1};
  assign second_direct_after_cover = {{1'b0, entry1.start} - covered, 12'(second_direct_match_end - {1'b0, entry1.start}),
                                      entry1.offset, 1'b0};
  assign second_direct_after_first = {{1'b0, entry1.start} - verdict0.match_end,
                                      12'(second_direct_match_end - {1'b0, entry1.start}), entry1.offset, 1'b0};
  assign end_after_second_direct = {length_head.total - second_direct_match_end, 24'd0, 1'b1};

  // STEP
  logic [1:0]       next_valid;
  sequence_t [1:0]  next_sequence;
  logic [12:0]      next_covered;
  logic [13:0]      next_covered4;
  logic             cover_from_close;
  logic             cover_from_direct;
  logic             cover_from_second_direct;
  logic             next_extension_valid;
  logic [9:0]       next_extension_beat;
  logic             next_end_pending;
  logic [1:0]       pop_count;
  logic             close_held;
  logic             block_end;

  always_comb begin
    logic first_emits;
    logic first_final;
    logic second_emits;
    logic ends;
    logic closed;
    logic second_direct;
    next_valid = '0;
    next_sequence = '0;
    next_covered = covered;
    // after an unextended match the next selection never starts inside it, so four on from the
    // cover may follow a cycle late
    next_covered4 = {1'b0, covered} + 14'd4;
    cover_from_close = 1'b0;
    cover_from_direct = 1'b0;
    cover_from_second_direct = 1'b0;
    next_extension_valid = extension_valid;
    next_extension_beat = extension_beat;
    next_end_pending = end_pending;
    pop_count = 2'd0;
    take_held = 1'b0;
    close_held = 1'b0;
    block_end = 1'b0;
    event_pop = 1'b0;
    first_emits = 1'b0;
    first_final = 1'b0;
    second_emits = 1'b0;
    ends = 1'b0;
    closed = 1'b0;
    second_direct = 1'b0;

    if (hold) begin
      // the sequence queue of the block's lane has no room for this step
    end else if (end_pending && !held_valid) begin
      // BLOCK END AFTER A HELD MATCH OR A FULL CYCLE
      block_end = 1'b1;
      next_valid[0] = 1'b1;
      next_sequence[0] = end_after_cover;
    end else if (held_valid) begin
      if (close_now.ready && close_now.decided) begin
        // HELD MATCH CLOSES
        close_held = 1'b1;
        event_pop = !close_now.special;
        next_extension_valid = 1'b1;
        next_extension_beat = close_now.beat;
        if (close_now.emits) begin
          next_valid[0] = 1'b1;
          next_sequence[0] = held_sequence;
          next_covered = close_now.match_end;
          next_covered4 = close_now.match_end4;
          cover_from_close = 1'b1;
        end
        if (end_pending || (entry0_valid && !entry0.select)) begin
          block_end = 1'b1;
          pop_count = {1'b0, !end_pending};
          next_valid[close_now.emits] = 1'b1;
          next_sequence[close_now.emits] = close_now.emits ? end_after_held : end_after_cover;
        end
      end else if (!close_now.ready && tracking && !end_pending) begin
        // DROP SELECTIONS INSIDE THE HELD MATCH
        // Behind a pending block end the entries belong to the next block, which a held step lets
        // them reach before the held match closes.
        if (entry0_valid && inside0) begin
          pop_count = 2'd1;
          next_end_pending = entry0.final_entry;
          if (!entry0.final_entry && entry1_valid && inside1) begin
            pop_count = 2'd2;
            next_end_pending = entry1.final_entry;
          end
        end
      end
    end else if (entry0_valid && entry0_fresh) begin
      // FIRST SELECTION
      if (!entry0.select) begin
        pop_count = 2'd1;
        ends = 1'b1;
      end else if (skip0) begin
        pop_count = 2'd1;
        first_final = entry0.final_entry;
      end else if (extend0 && (overlap0 ? (!verdict0.special && event_stored && shortened_decided)
                                        : (direct_ready && direct_decided))) begin
        closed = 1'b1;
        pop_count = 2'd1;
        event_pop = overlap0 || !verdict0.special;
        next_extension_valid = 1'b1;
        next_extension_beat = direct_beat;
        if (direct_emits) begin
          next_valid[0] = 1'b1;
          next_sequence[0] = overlap0 ? direct_shortened : direct_sequence;
          next_covered = direct_match_end;
          next_covered4 = direct_match_end4;
          cover_from_direct = 1'b1;
        end
        if (entry0.final_entry) begin
          block_end = 1'b1;
          next_valid[direct_emits] = 1'b1;
          next_sequence[direct_emits] = direct_emits ? end_after_direct : end_after_cover;
        end
      end else if (extend0 && (!overlap0 || cover_bounds_valid)) begin
        take_held = 1'b1;
        pop_count = 2'd1;
        next_end_pending = entry0.final_entry;
      end else if (!extend0 && decided0) begin
        pop_count = 2'd1;
        first_final = entry0.final_entry;
        first_emits = emits0;
      end

      // SECOND SELECTION
      // It starts at or after the end of an emitted first selection, so only an unchanged cover
      // can skip or shorten it.
      if ((pop_count == 2'd1) && !take_held && !closed && !ends && !first_final && entry1_valid && entry1_fresh) begin
        if (!entry1.select) begin
          pop_count = 2'd2;
          ends = 1'b1;
        end else if (!first_emits && skip1) begin
          pop_count = 2'd2;
          first_final = entry1.final_entry;
        end else if (!extend1 && (first_emits ? verdict1.decided : decided1)) begin
          pop_count = 2'd2;
          first_final = entry1.final_entry;
          second_emits = first_emits ? verdict1.emits : emits1;
        end else if (extend1 && (first_emits || !overlap1) && second_direct_ready && second_direct_decided) begin
          second_direct = 1'b1;
          pop_count = 2'd2;
          first_final = entry1.final_entry;
          second_emits = verdict1.emits;
          event_pop = !verdict1.special;
          next_extension_valid = 1'b1;
          next_extension_beat = second_direct_beat;
        end
      end

      if (first_emits) begin
        next_valid[0] = 1'b1;
        next_sequence[0] = overlap0 ? first_shortened : first_sequence;
        next_covered = verdict0.match_end;
      end
      if (second_emits && second_direct) begin
        next_valid[first_emits] = 1'b1;
        next_sequence[first_emits] = first_emits ? second_direct_after_first : second_direct_after_cover;
        next_covered = second_direct_match_end;
        next_covered4 = second_direct_match_end4;
        cover_from_second_direct = 1'b1;
      end else if (second_emits) begin
        next_valid[first_emits] = 1'b1;
        next_sequence[first_emits] = first_emits ? second_after_first : overlap1 ? second_shortened : second_after_cover;
        next_covered = verdict1.match_end;
      end

      // BLOCK END IN THE SAME CYCLE
      if (ends || first_final) begin
        if (first_emits && second_emits) begin
          next_end_pending = 1'b1;
        end else begin
          block_end = 1'b1;
          next_valid[first_emits || second_emits] = 1'b1;
          next_sequence[first_emits || second_emits] = (second_emits && second_direct) ? end_after_second_direct
                                                       : second_emits ? end_after_second
                                                       : first_emits ? end_after_first : end_after_cover;
        end
      end
    end

    if (block_end) begin
      next_covered = '0;
      next_covered4 = 14'd4;
      next_extension_valid = 1'b0;
      next_end_pending = 1'b0;
    end
  end

  assign length_pop = block_end;

  // ENTRY REFILL
  // Entries left after the step move forward, and free registers take the next selections of the
  // two oldest records.
  entry_t     record_entry0;
  entry_t     record_entry1;
  logic [1:0] head_entries;
  logic [1:0] next_entries;
  logic [1:0] record_entries;

  assign head_entries = !head_record_valid ? 2'd0 : (record_half || !head_record.present[1]) ? 2'd1 : 2'd2;
  assign next_entries = !next_record_valid ? 2'd0 : !next_record.present[1] ? 2'd1 : 2'd2;
  assign record_entries = (head_entries == 2'd2) || (next_entries != 2'd0) ? 2'd2 : head_entries;
  assign record_entry0 = from_record(head_record, record_half);
  assign record_entry1 = (head_entries == 2'd2) ? from_record(head_record, 1'b1) : from_record(next_record, 1'b0);

  // The step's pop count comes late, so the refill is worked out for each count beforehand and the
  // count only picks one.
  typedef struct packed {
    logic [1:0] kept;
    logic [1:0] taken;
    logic [1:0] record_pops;
    logic       half;
    logic [1:0] records_left;
    logic [1:0] records_moved;
  } refill_t;

  function automatic refill_t refill_for(input logic [1:0] pops);
    refill_t    refill;
    logic [1:0] records_free;
    logic [5:0] records_waiting;
    refill.kept = {1'b0, entry0_valid} + {1'b0, entry1_valid} - pops;
    refill.taken = (refill.kept == 2'd0) ? record_entries
                   : (refill.kept == 2'd1) ? {1'b0, record_entries != 2'd0} : 2'd0;
    refill.record_pops = 2'd0;
    refill.half = record_half;
    if (refill.taken != 2'd0) begin
      if (refill.taken < head_entries) begin
        refill.half = 1'b1;
      end else begin
        refill.record_pops = 2'd1;
        refill.half = 1'b0;
        if (refill.taken > head_entries) begin
          if (next_entries == 2'd1) begin
            refill.record_pops = 2'd2;
          end else begin
            refill.half = 1'b1;
          end
        end
      end
    end
    refill.records_left = {1'b0, head_record_valid} + {1'b0, next_record_valid} - refill.record_pops;
    records_free = 2'd2 - refill.records_left;
    records_waiting = {1'b0, record_count} + {5'd0, record_push};
    refill.records_moved = (records_waiting >= 6'(records_free)) ? records_free : records_waiting[1:0];
    return refill;
  endfunction

  refill_t refill_none;
  refill_t refill_one;
  refill_t refill_two;
  refill_t refill;
  logic [1:0] kept;
  logic [1:0] record_pops;
  logic [1:0] records_left;
  logic [1:0] records_moved;
  logic       next_half;

  assign refill_none = refill_for(2'd0);
  assign refill_one = refill_for(2'd1);
  assign refill_two = refill_for(2'd2);
  assign refill = (pop_count == 2'd2) ? refill_two : (pop_count == 2'd1) ? refill_one : refill_none;
  assign kept = refill.kept;
  assign record_pops = refill.record_pops;
  assign records_left = refill.records_left;
  assign records_moved = refill.records_moved;
  assign next_half = refill.half;

  entry_t     next_entry0;
  entry_t     next_entry1;
  logic       next_entry0_valid;
  logic       next_entry1_valid;

  always_comb begin
    next_entry0 = entry0;
    next_entry1 = entry1;
    next_entry0_valid = entry0_valid;
    next_entry1_valid = entry1_valid;
    if (kept == 2'd0) begin
      next_entry0 = record_entry0;
      next_entry1 = record_entry1;
      next_entry0_valid = (record_entries != 2'd0);
      next_entry1_valid = (record_entries == 2'd2);
    end else if (kept == 2'd1) begin
      next_entry0 = (pop_count == 2'd1) ? entry1 : entry0;
      next_entry0_valid = 1'b1;
      next_entry1 = record_entry0;
      next_entry1_valid = (record_entries != 2'd0);
    end
  end

  // Record registers left after the pops move forward, and free ones take the array's oldest
  // records or the arriving one.
  record_t    stream_first;
  record_t    stream_second;

  assign stream_first = (record_count != 5'd0) ? record_oldest : record_arriving;
  assign stream_second = (record_count > 5'd1) ? record_second : record_arriving;

  always_ff @(posedge clk) begin
    if (records_left == 2'd0) begin
      head_record <= stream_first;
      next_record <= stream_second;
    end else if (records_left == 2'd1) begin
      head_record <= (record_pops == 2'd1) ? next_record : head_record;
      next_record <= stream_first;
    end
  end

  // Verdicts for the next cycle are formed for every source of an entry register.
  verdict_t verdict_of_entry0;
  verdict_t verdict_of_entry1;
  verdict_t verdict_of_record0;
  verdict_t verdict_of_record1;

  assign verdict_of_entry0 = judge(entry0, known, length_head, bound_less12, bound_less5);
  assign verdict_of_entry1 = judge(entry1, known, length_head, bound_less12, bound_less5);
  assign verdict_of_record0 = judge(record_entry0, known, length_head, bound_less12, bound_less5);
  assign verdict_of_record1 = judge(record_entry1, known, length_head, bound_less12, bound_less5);

  always_ff @(posedge clk) begin
    entry0 <= next_entry0;
    entry1 <= next_entry1;
    if (kept == 2'd0) begin
      verdict0 <= verdict_of_record0;
      verdict1 <= verdict_of_record1;
    end else if (kept == 2'd1) begin
      verdict0 <= (pop_count == 2'd1) ? verdict_of_entry1 : verdict_of_entry0;
      verdict1 <= verdict_of_record0;
    end else begin
      verdict0 <= verdict_of_entry0;
      verdict1 <= verdict_of_entry1;
    end
  end

  // Entries behind a block end wait one cycle for verdicts formed with their own block's length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
      head_record_valid <= 1'b0;
      next_record_valid <= 1'b0;
      record_half <= 1'b0;
      length_count <= '0;
      event_count <= '0;
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
      entry0_fresh <= 1'b0;
      entry1_fresh <= 1'b0;
      covered <= '0;
      covered4 <= 14'd4;
      cover_bounds_valid <= 1'b0;
      cover_known <= 1'b0;
      cover_bound12 <= 1'b0;
      cover_length12 <= 1'b0;
      extension_valid <= 1'b0;
      extension_beat <= '0;
      end_pending <= 1'b0;
      held_valid <= 1'b0;
      sequence_valid <= '0;
    end else begin
      record_write <= record_step(record_write, {1'b0, record_push});
      record_read <= record_step(record_read, records_moved);
      record_count <= record_count + {4'd0, record_push} - {3'd0, records_moved};
      head_record_valid <= (records_left != 2'd0) || (records_moved != 2'd0);
      next_record_valid <= (records_left == 2'd2) || ((records_left + records_moved) == 2'd2);
      record_half <= next_half;
      length_count <= length_count + {2'd0, beat_valid && beat_last} - {2'd0, length_pop};
      event_count <= event_count + {2'd0, event_enter} - {2'd0, event_pop};
      entry0_valid <= next_entry0_valid;
      entry1_valid <= next_entry1_valid;
      entry0_fresh <= !block_end;
      entry1_fresh <= !block_end;
      covered <= next_covered;
      covered4 <= next_covered4;
      if (cover_from_close) begin
        cover_bounds_valid <= 1'b1;
        cover_known <= close_now.known;
        cover_bound12 <= close_now.end_bound12;
        cover_length12 <= close_now.end_length12;
      end else if (cover_from_direct) begin
        cover_bounds_valid <= 1'b1;
        cover_known <= head_flags.known;
        cover_bound12 <= !direct_clipped && head_flags.bound12;
        cover_length12 <= !direct_clipped && head_flags.length12;
      end else if (cover_from_second_direct) begin
        cover_bounds_valid <= 1'b1;
        cover_known <= head_flags.known;
        cover_bound12 <= !second_direct_clipped && head_flags.bound12;
        cover_length12 <= !second_direct_clipped && head_flags.length12;
      end else begin
        cover_bounds_valid <= (next_covered == covered);
        cover_known <= known;
        cover_bound12 <= ($signed({1'b0, covered}) <= $signed(bound_less12));
        cover_length12 <= ($signed({1'b0, covered}) <= $signed(length_head.less12));
      end
      extension_valid <= next_extension_valid;
      extension_beat <= next_extension_beat;
      end_pending <= next_end_pending;
      held_valid <= (held_valid && !close_held) || take_held;
      sequence_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    sequence_literals[0] <= next_sequence[0].literals;
    sequence_length[0] <= next_sequence[0].length;
    sequence_offset[0] <= next_sequence[0].offset;
    sequence_last[0] <= next_sequence[0].last;
    sequence_literals[1] <= next_sequence[1].literals;
    sequence_length[1] <= next_sequence[1].length;
    sequence_offset[1] <= next_sequence[1].offset;
    sequence_last[1] <= next_sequence[1].last;
    if (take_held) begin
      held_start <= entry0.start;
      held_match <= overlap0 ? covered : {1'b0, entry0.start};
      held_match4 <= overlap0 ? covered4 : {2'b00, entry0.start} + 14'd4;
      held_offset <= entry0.offset;
    end
  end

  // COMPRESSED SIZE
  // A sequence writes its token, the literal length bytes, the literals, the offset and the match
  // length bytes; the block's last sequence has no offset and no match. The literals of both slots
  // and the other bytes of each are counted first, the sum a cycle later.
  function automatic logic [4:0] steps_of_255(input logic [12:0] value, input int first);
    logic [4:0] count;
    count = 5'd0;
    for (int step = 0; step < 17; step++) begin
      if (value >= 13'(first + 255 * step)) begin
        count = 5'(step + 1);
      end
    end
    return count;
  endfunction

  logic [1:0]  size_valid;
  logic [1:0]  size_last;
  logic [13:0] size_literals;
  logic [6:0]  size_bytes;
  logic [13:0] size_total;
  logic [13:0] size_sum;

  always_ff @(posedge clk) begin
    logic [6:0] bytes;
    size_literals <= (sequence_valid[0] ? {1'b0, sequence_literals[0]} : 14'd0)
                     + (sequence_valid[1] ? {1'b0, sequence_literals[1]} : 14'd0);
    bytes = 7'd0;
    for (int slot = 0; slot < 2; slot++) begin
      size_last[slot] <= sequence_valid[slot] && sequence_last[slot];
      if (sequence_valid[slot]) begin
        bytes = bytes + {2'd0, steps_of_255(sequence_literals[slot], 15)} + (sequence_last[slot] ? 7'd1 : 7'd3)
                + (sequence_last[slot] ? 7'd0 : {2'd0, steps_of_255({1'b0, sequence_length[slot]}, 19)});
      end
    end
    size_bytes <= bytes;
  end

  assign size_sum = size_total + size_literals + {7'd0, size_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= '0;
      size_total <= '0;
    end else begin
      size_valid <= sequence_valid;
      size_total <= (size_last != 2'b00) ? 14'd0 : size_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= (size_valid & size_last) != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    done_size <= 13'(size_sum);
  end

  // CHECKS
  property record_no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      record_push |-> ({1'b0, record_count} < 6'(RECORD_DEPTH));
  endproperty
  assert property (record_no_overflow);

  property record_no_underflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      {4'd0, records_moved} <= ({1'b0, record_count} + {5'd0, record_push});
  endproperty
  assert property (record_no_underflow);

  property record_registers_no_underflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      record_pops <= ({1'b0, head_record_valid} + {1'b0, next_record_valid});
  endproperty
  assert property (record_registers_no_underflow);

  property event_matches_held;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      event_pop |-> (event_stored && (event_queue_start[0]
                                      == (held_valid ? held_start : (pop_count == 2'd2) ? entry1.start : entry0.start)));
  endproperty
  assert property (event_matches_held);

  property event_queue_no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      event_enter |-> (event_kept < 3'd4);
  endproperty
  assert property (event_queue_no_overflow);

  property spill_no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      spill_push |-> (spill_take || (spill_count < (SPILL_BITS+1)'(SPILL_DEPTH)));
  endproperty
  assert property (spill_no_overflow);

  // The head registers take the spill's oldest result whenever they have room, so a result that
  // arrives at an emptier head, or that the head's second register stands in for, never has one
  // waiting in the spill before it.
  property spill_behind_head;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      spill_waiting |-> (event_count >= 3'd2);
  endproperty
  assert property (spill_behind_head);

  property length_queue_no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (beat_valid && beat_last) |-> (length_kept < 3'd4);
  endproperty
  assert property (length_queue_no_overflow);

  property length_known_at_end;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      block_end |-> known;
  endproperty
  assert property (length_known_at_end);

  // A block's end without a selection may start inside the cover, but reads no bound of it, and
  // entries of the next block behind a final entry or a pending block end are not read at all.
  property shortened_from_current_cover;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      ((entry0_valid && entry0.select && overlap0 && !end_pending)
       || (entry1_valid && entry1.select && overlap1 && !end_pending && !(entry0_valid && entry0.final_entry)))
      |-> (covered4 == {1'b0, covered} + 14'd4);
  endproperty
  assert property (shortened_from_current_cover);

  property second_slot_after_first;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      next_valid[1] |-> next_valid[0];
  endproperty
  assert property (second_slot_after_first);

endmodule
