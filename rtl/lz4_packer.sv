// LZ4 sequence packer: writes up to two sequences a cycle, with the literals read back from the history ring.
module lz4_packer #(
  parameter int SEQUENCE_DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       sequence_valid,
  input  logic [1:0][12:0] sequence_literals,
  input  logic [1:0][11:0] sequence_length,
  input  logic [1:0][11:0] sequence_offset,
  input  logic [1:0]       sequence_last,
  output logic [6:0]       sequence_count,
  input  logic [9:0]       ring_written,
  output logic [3:0]       literal_read_request,
  output logic [3:0][6:0]  literal_read_row,
  input  logic [3:0]       literal_read_grant,
  input  logic [3:0][63:0] ring_read_data,
  output logic [9:0]       literal_word,
  output logic [9:0]       literal_free_word,
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic [7:0]       word_keep,
  output logic             word_last,
  input  logic             word_room
);

  localparam int BANK_DEPTH = SEQUENCE_DEPTH / 2;
  localparam int BANK_BITS = $clog2(BANK_DEPTH);
  localparam int POINTER_BITS = BANK_BITS + 2;

  typedef struct packed {
    logic [12:0] literals;
    logic [11:0] length;
    logic [11:0] offset;
    logic        last;
  } sequence_t;

  // SEQUENCE FIFO
  // Two banks of alternate entries, so that two sequences enter and the head and the one behind it
  // leave through one read port per bank.
  sequence_t bank_even [BANK_DEPTH];
  sequence_t bank_odd [BANK_DEPTH];
  logic [POINTER_BITS-1:0] fifo_write;
  logic [POINTER_BITS-1:0] fifo_read;
  logic [POINTER_BITS-1:0] fifo_count;
  sequence_t incoming_first;
  sequence_t incoming_second;
  logic [1:0] incoming_count;
  logic [1:0] pop_count;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;

  assign incoming_first = sequence_valid[0] ? {sequence_literals[0], sequence_length[0], sequence_offset[0], sequence_last[0]}
                                            : {sequence_literals[1], sequence_length[1], sequence_offset[1], sequence_last[1]};
  assign incoming_second = {sequence_literals[1], sequence_length[1], sequence_offset[1], sequence_last[1]};
  assign incoming_count = {1'b0, sequence_valid[0]} + {1'b0, sequence_valid[1]};
  assign write_next = fifo_write + 1'b1;
  assign read_next = fifo_read + 1'b1;
  assign fifo_count = fifo_write - fifo_read;
  assign sequence_count = 7'(fifo_count);

  always_ff @(posedge clk) begin
    if (incoming_count != 2'd0) begin
      if (fifo_write[0]) begin
        bank_odd[fifo_write[BANK_BITS:1]] <= incoming_first;
      end else begin
        bank_even[fifo_write[BANK_BITS:1]] <= incoming_first;
      end
    end
    if (incoming_count == 2'd2) begin
      if (write_next[0]) begin
        bank_odd[write_next[BANK_BITS:1]] <= incoming_second;
      end else begin
        bank_even[write_next[BANK_BITS:1]] <= incoming_second;
      end
    end
  end

  sequence_t head;
  sequence_t behind;
  logic      head_present;
  logic      behind_present;

  assign head = fifo_read[0] ? bank_odd[fifo_read[BANK_BITS:1]] : bank_even[fifo_read[BANK_BITS:1]];
  assign behind = read_next[0] ? bank_odd[read_next[BANK_BITS:1]] : bank_even[read_next[BANK_BITS:1]];
  assign head_present = (fifo_count != '0);
  assign behind_present = (fifo_count > 1);

  // SEQUENCE LAYOUT
  // Byte t of a sequence: the token at 0, literal length bytes up to header, the literals up to
  // trailer, then the offset and the match length bytes up to total.
  typedef struct packed {
    logic [7:0]  token;
    logic [7:0]  literal_rest;
    logic [7:0]  match_rest;
    logic [12:0] header;
    logic [12:0] trailer;
    logic [12:0] total;
  } layout_t;

  function automatic logic [12:0] quotient_255(input logic [12:0] value);
    logic [13:0] sum;
    sum = {1'b0, value} + 14'd1 + {9'd0, value[12:8]};
    return {7'd0, sum[13:8]};
  endfunction

  function automatic layout_t layout(input sequence_t item);
    layout_t     result;
    logic [12:0] literal_excess;
    logic [12:0] literal_quotient;
    logic [12:0] match_code;
    logic [12:0] match_excess;
    logic [12:0] match_quotient;
    logic [4:0]  literal_bytes;
    logic [4:0]  match_bytes;
    literal_excess = item.literals - 13'd15;
    literal_quotient = quotient_255(literal_excess);
    match_code = {1'b0, item.length} - 13'd4;
    match_excess = match_code - 13'd15;
    match_quotient = quotient_255(match_excess);
    literal_bytes = (item.literals >= 13'd15) ? 5'(literal_quotient) + 5'd1 : 5'd0;
    match_bytes = (!item.last && (match_code >= 13'd15)) ? 5'(match_quotient) + 5'd1 : 5'd0;
    result.literal_rest = 8'(literal_excess - 13'(literal_quotient * 13'd255));
    result.match_rest = 8'(match_excess - 13'(match_quotient * 13'd255));
    result.token[7:4] = (item.literals >= 13'd15) ? 4'hF : item.literals[3:0];
    result.token[3:0] = item.last ? 4'h0 : (match_code >= 13'd15) ? 4'hF : match_code[3:0];
    result.header = 13'd1 + {8'd0, literal_bytes};
    result.trailer = result.header + item.literals;
    result.total = result.trailer + (item.last ? 13'd0 : 13'd2 + {8'd0, match_bytes});
    return result;
  endfunction

  layout_t head_layout;
  layout_t behind_layout;

  assign head_layout = layout(head);
  assign behind_layout = layout(behind);

  // LITERAL WORD BUFFER
  // Eight words of the ring from literal_word on, two per macro, filled in any order.
  logic [9:0]  entry_word [8];
  logic        entry_issued [8];
  logic        entry_filled [8];
  logic [63:0] entry_data [8];
  logic [3:0]  fill_pending;
  logic [3:0]  fill_high;

  function automatic logic [9:0] expected_word(input logic [9:0] first, input logic [2:0] index);
    return first + {7'd0, index - first[2:0]};
  endfunction

  function automatic logic word_ready(input logic [9:0] first, input logic [9:0] word,
                                      input logic [9:0] held_word, input logic filled);
    logic [9:0] distance;
    distance = word - first;
    return (distance < 10'd8) && (held_word == word) && filled;
  endfunction

  logic [3:0]       issue_high;
  logic [3:0][9:0]  issue_word;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic [2:0] low_index;
      logic [2:0] high_index;
      logic [9:0] low_word;
      logic [9:0] high_word;
      logic       low_needed;
      logic       high_needed;
      logic [9:0] low_behind;
      logic [9:0] high_behind;
      low_index = {1'b0, 2'(macro)};
      high_index = {1'b1, 2'(macro)};
      low_word = expected_word(literal_word, low_index);
      high_word = expected_word(literal_word, high_index);
      low_behind = ring_written - 10'd1 - low_word;
      high_behind = ring_written - 10'd1 - high_word;
      low_needed = !((entry_word[low_index] == low_word) && (entry_issued[low_index] || entry_filled[low_index]))
                   && !low_behind[9];
      high_needed = !((entry_word[high_index] == high_word) && (entry_issued[high_index] || entry_filled[high_index]))
                    && !high_behind[9];
      // the word nearer to literal_word goes first
      if ((low_word - literal_word) < (high_word - literal_word)) begin
        issue_high[macro] = !low_needed && high_needed;
      end else begin
        issue_high[macro] = high_needed;
      end
      literal_read_request[macro] = low_needed || high_needed;
      issue_word[macro] = issue_high[macro] ? high_word : low_word;
      literal_read_row[macro] = issue_word[macro][8:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= '0;
      for (int index = 0; index < 8; index++) begin
        entry_issued[index] <= 1'b0;
        entry_filled[index] <= 1'b0;
        entry_word[index] <= '0;
      end
    end else begin
      fill_pending <= literal_read_grant;
      for (int macro = 0; macro < 4; macro++) begin
        if (fill_pending[macro]) begin
          entry_issued[{fill_high[macro], 2'(macro)}] <= 1'b0;
          entry_filled[{fill_high[macro], 2'(macro)}] <= 1'b1;
        end
        if (literal_read_grant[macro]) begin
          entry_word[{issue_high[macro], 2'(macro)}] <= issue_word[macro];
          entry_issued[{issue_high[macro], 2'(macro)}] <= 1'b1;
          entry_filled[{issue_high[macro], 2'(macro)}] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_high <= issue_high;
    for (int macro = 0; macro < 4; macro++) begin
      if (fill_pending[macro]) begin
        entry_data[{fill_high[macro], 2'(macro)}] <= ring_read_data[macro];
      end
    end
  end

  // SLOT WINDOWS
  // Each slot writes up to eight bytes of one sequence and reads its literals from two words.
  logic [12:0] literal_address;
  logic [12:0] cursor;

  typedef struct packed {
    logic [3:0]  count;
    logic        finish;
    logic [63:0] bytes;
  } slot_t;

  function automatic slot_t fill_slot(input sequence_t item, input layout_t shape, input logic [12:0] position,
                                      input logic [12:0] address, input logic [4:0] room,
                                      input logic [9:0] first, input logic [9:0] held_low, input logic held_low_filled,
                                      input logic [63:0] low_data, input logic [9:0] held_high,
                                      input logic held_high_filled, input logic [63:0] high_data);
    slot_t       slot;
    logic [12:0] remaining;
    logic [3:0]  most;
    logic [12:0] literal_from;
    logic [12:0] literal_to;
    logic [12:0] literal_index;
    logic [12:0] read_address;
    logic [3:0]  literal_count;
    logic        need_low;
    logic        need_high;
    logic        ready;
    logic [127:0] pair;
    logic [63:0] window;
    logic [63:0] shifted;
    logic [13:0] skip;
    logic [12:0] index;
    remaining = shape.total - position;
    most = (remaining < 13'd8) ? remaining[3:0] : 4'd8;
    literal_from = (position > shape.header) ? position : shape.header;
    literal_to = ((position + {9'd0, most}) < shape.trailer) ? position + {9'd0, most} : shape.trailer;
    literal_count = (literal_to > literal_from) ? 4'(literal_to - literal_from) : 4'd0;
    literal_index = (position > shape.header) ? position - shape.header : 13'd0;
    read_address = address + literal_index;
    need_low = (literal_count != 4'd0);
    need_high = ({1'b0, read_address[2:0]} + literal_count) > 4'd8;
    ready = (!need_low || word_ready(first, read_address[12:3], held_low, held_low_filled))
            && (!need_high || word_ready(first, read_address[12:3] + 10'd1, held_high, held_high_filled));
    slot.count = !ready ? 4'd0 : ({1'b0, most} > room) ? room[3:0] : most;
    slot.finish = ready && ({1'b0, most} <= room) && (remaining <= 13'd8);
    pair = {high_data, low_data};
    window = pair[{1'b0, read_address[2:0], 3'b000} +: 64];
    skip = (shape.header > position) ? {1'b0, shape.header - position} : 14'd0;
    shifted = (skip > 14'd7) ? 64'd0 : window << {skip[2:0], 3'b000};
    for (int lane = 0; lane < 8; lane++) begin
      index = position + 13'(lane);
      if (index == 13'd0) begin
        slot.bytes[8 * lane +: 8] = shape.token;
      end else if (index < shape.header) begin
        slot.bytes[8 * lane +: 8] = (index == shape.header - 13'd1) ? shape.literal_rest : 8'hFF;
      end else if (index < shape.trailer) begin
        slot.bytes[8 * lane +: 8] = shifted[8 * lane +: 8];
      end else if (index == shape.trailer) begin
        slot.bytes[8 * lane +: 8] = item.offset[7:0];
      end else if (index == shape.trailer + 13'd1) begin
        slot.bytes[8 * lane +: 8] = {4'd0, item.offset[11:8]};
      end else begin
        slot.bytes[8 * lane +: 8] = (index == shape.total - 13'd1) ? shape.match_rest : 8'hFF;
      end
    end
    return slot;
  endfunction

  // ACCUMULATOR
  logic [127:0] store;
  logic [4:0]   store_count;
  logic         store_end;
  logic         emit;
  logic         emit_last;
  logic [4:0]   kept_count;
  logic [127:0] kept;
  logic         kept_end;
  logic [4:0]   room;

  assign emit = word_room && ((store_count >= 5'd8) || (store_end && (store_count != 5'd0)));
  assign emit_last = store_end && (store_count <= 5'd8);
  assign kept_count = !emit ? store_count : (store_count >= 5'd8) ? store_count - 5'd8 : 5'd0;
  assign kept = emit ? {64'd0, store[127:64]} : store;
  assign kept_end = store_end && !(emit && emit_last);
  assign room = (kept_end || (kept_count >= 5'd8)) ? 5'd0 : 5'd16 - kept_count;

  logic [12:0] head_address;
  logic [12:0] behind_address;
  logic [12:0] head_next_address;
  logic [12:0] behind_next_address;
  slot_t       head_slot;
  slot_t       behind_slot;
  logic        behind_enable;
  logic [4:0]  behind_room;

  function automatic logic [12:0] after_sequence(input logic [12:0] address, input sequence_t item);
    logic [12:0] literal_end;
    literal_end = address + item.literals;
    if (item.last) begin
      return {literal_end[12:3] + {9'd0, literal_end[2:0] != 3'd0}, 3'b000};
    end
    return literal_end + {1'b0, item.length};
  endfunction

  function automatic logic [12:0] literal_start_word(input logic [12:0] address, input logic [12:0] position,
                                                     input layout_t shape, input sequence_t item);
    logic [12:0] done;
    done = (position > shape.header) ? position - shape.header : 13'd0;
    if (done > item.literals) begin
      done = item.literals;
    end
    return address + done;
  endfunction

  assign head_address = literal_address;
  assign head_next_address = after_sequence(literal_address, head);
  assign behind_address = head_next_address;
  assign behind_next_address = after_sequence(behind_address, behind);

  logic [12:0] head_read;
  logic [12:0] behind_read;
  logic [9:0]  head_word_low;
  logic [9:0]  behind_word_low;

  assign head_read = literal_start_word(head_address, cursor, head_layout, head);
  assign behind_read = behind_address;
  assign head_word_low = head_read[12:3];
  assign behind_word_low = behind_read[12:3];

  assign head_slot = fill_slot(head, head_layout, cursor, head_address, head_present ? room : 5'd0, literal_word,
                               entry_word[head_word_low[2:0]], entry_filled[head_word_low[2:0]], entry_data[head_word_low[2:0]],
                               entry_word[3'(head_word_low[2:0] + 3'd1)], entry_filled[3'(head_word_low[2:0] + 3'd1)],
                               entry_data[3'(head_word_low[2:0] + 3'd1)]);
  assign behind_enable = head_present && head_slot.finish && !head.last && behind_present;
  assign behind_room = behind_enable ? room - {1'b0, head_count} : 5'd0;
  assign behind_slot = fill_slot(behind, behind_layout, 13'd0, behind_address, behind_room, literal_word,
                                 entry_word[behind_word_low[2:0]], entry_filled[behind_word_low[2:0]],
                                 entry_data[behind_word_low[2:0]],
                                 entry_word[3'(behind_word_low[2:0] + 3'd1)], entry_filled[3'(behind_word_low[2:0] + 3'd1)],
                                 entry_data[3'(behind_word_low[2:0] + 3'd1)]);

  logic [3:0]   head_count;
  logic [3:0]   behind_count;
  logic         head_done;
  logic         behind_started;
  logic         behind_done;
  logic [127:0] chunk;
  logic [4:0]   chunk_count;
  logic [127:0] placed;
  logic         block_closes;

  // Counts are forced to zero without a sequence, so that no unknown FIFO word reaches the store.
  assign head_count = head_present ? head_slot.count : 4'd0;
  assign behind_count = behind_enable ? behind_slot.count : 4'd0;
  assign head_done = head_present && head_slot.finish;
  assign behind_started = behind_enable && (behind_count != 4'd0);
  assign behind_done = behind_enable && behind_slot.finish;
  assign pop_count = !head_done ? 2'd0 : behind_done ? 2'd2 : 2'd1;
  assign chunk_count = {1'b0, head_count} + {1'b0, behind_count};
  assign block_closes = (head_done && head.last) || (behind_done && behind.last);

  always_comb begin
    logic [127:0] second;
    second = {64'd0, behind_slot.bytes} << {head_count, 3'b000};
    chunk = {64'd0, head_slot.bytes} & ~({128{1'b1}} << {head_count, 3'b000});
    chunk = chunk | (second & ~({128{1'b1}} << {chunk_count, 3'b000}));
    placed = kept | (chunk << {kept_count[2:0], 3'b000});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      literal_address <= '0;
      cursor <= '0;
      store <= '0;
      store_count <= '0;
      store_end <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fifo_write <= fifo_write + POINTER_BITS'(incoming_count);
      fifo_read <= fifo_read + POINTER_BITS'(pop_count);
      if (head_done) begin
        if (behind_done) begin
          literal_address <= behind_next_address;
          cursor <= '0;
        end else if (behind_started) begin
          literal_address <= behind_address;
          cursor <= {9'd0, behind_count};
        end else begin
          literal_address <= head_next_address;
          cursor <= '0;
        end
      end else begin
        cursor <= cursor + {9'd0, head_count};
      end
      store <= placed;
      store_count <= kept_count + chunk_count;
      store_end <= kept_end || block_closes;
      word_valid <= emit;
    end
  end

  // The store's bytes above its count stay zero, so a chunk is placed by a plain OR.
  always_ff @(posedge clk) begin
    if (emit) begin
      word_data <= store[63:0];
      word_keep <= (store_count >= 5'd8) ? 8'hFF : 8'((9'd1 << store_count) - 9'd1);
      word_last <= emit_last;
    end
  end

  // The oldest ring word still needed: the literal the head will write next.
  logic [12:0] oldest_literal;

  assign oldest_literal = head_present ? head_read : literal_address;
  assign literal_word = oldest_literal[12:3];

  // Words already read into the buffer may be overwritten in the ring.
  logic [3:0] read_ahead;

  always_comb begin
    logic run;
    read_ahead = 4'd0;
    run = 1'b1;
    for (int step = 0; step < 8; step++) begin
      logic [9:0] word;
      word = literal_word + 10'(step);
      run = run && (entry_word[word[2:0]] == word) && (entry_issued[word[2:0]] || entry_filled[word[2:0]]);
      if (run) begin
        read_ahead = 4'(step + 1);
      end
    end
  end

  assign literal_free_word = literal_word + {6'd0, read_ahead};

  // CHECKS
  property fifo_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      ({1'b0, fifo_count} + {{(POINTER_BITS-1){1'b0}}, incoming_count}) <= (POINTER_BITS+1)'(SEQUENCE_DEPTH);
  endproperty
  assert property (fifo_no_overflow);

  property fifo_no_underflow;
    @(posedge clk) disable iff (!rst_n)
      POINTER_BITS'(pop_count) <= fifo_count;
  endproperty
  assert property (fifo_no_underflow);

  property output_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      emit |-> word_room;
  endproperty
  assert property (output_no_overflow);

endmodule
