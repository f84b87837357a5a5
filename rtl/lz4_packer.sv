// LZ4 sequence packer: one sequence header a cycle into a byte stream, with the literals read back from the history ring.
module lz4_packer #(
  parameter int SEQUENCE_DEPTH = 32,
  // Ring words read ahead: 8, 16 or 32, a quarter of them from each history macro.
  parameter int LITERAL_WORDS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [1:0]       sequence_valid,
  input  logic [1:0][12:0] sequence_literals,
  input  logic [1:0][11:0] sequence_length,
  input  logic [1:0][11:0] sequence_offset,
  input  logic [1:0]       sequence_last,
  output logic [6:0]       sequence_count,
  input  logic             block_start,        // the first beat of the lane's next block has arrived
  input  logic [9:0]       block_first_word,
  input  logic             block_closed,       // the last word of the lane's block is in the ring
  input  logic [9:0]       block_end_word,
  input  logic [9:0]       ring_written,
  output logic [3:0]       literal_read_request,
  output logic [3:0][6:0]  literal_read_row,
  input  logic [3:0]       literal_read_grant,
  input  logic [3:0][63:0] ring_read_data,
  output logic [9:0]       literal_free_word,
  output logic             word_ready,
  output logic [63:0]      word_data,
  output logic [7:0]       word_keep,
  output logic             word_last,
  input  logic             word_send
);

  localparam int POINTER_BITS = $clog2(SEQUENCE_DEPTH) + 1;
  // A buffer slot is the low bits of a ring word; the rest is its tag, and a macro's slots are
  // ranked by the bits above the macro's two.
  localparam int SLOT_BITS = $clog2(LITERAL_WORDS);
  localparam int TAG_BITS = 10 - SLOT_BITS;
  localparam int RANK_BITS = SLOT_BITS - 2;

  typedef struct packed {
    logic [12:0] literals;
    logic [11:0] length;
    logic [11:0] offset;
    logic        last;
  } sequence_t;

  // SEQUENCE FIFO
  // Two banks of alternate entries, so that the two sequences the reconciler may close in one cycle
  // go to different banks and each entry has a single write.
  localparam int BANK_DEPTH = SEQUENCE_DEPTH / 2;
  localparam int BANK_BITS = $clog2(BANK_DEPTH);

  sequence_t               bank_even [BANK_DEPTH];
  sequence_t               bank_odd [BANK_DEPTH];
  logic [POINTER_BITS-1:0] fifo_write;
  logic [POINTER_BITS-1:0] fifo_read;
  logic [POINTER_BITS-1:0] fifo_count;
  logic [1:0]              push_count;
  sequence_t               push_first;
  sequence_t               push_second;

  assign push_first = {sequence_literals[0], sequence_length[0], sequence_offset[0], sequence_last[0]};
  assign push_second = {sequence_literals[1], sequence_length[1], sequence_offset[1], sequence_last[1]};
  assign push_count = {1'b0, sequence_valid[0]} + {1'b0, sequence_valid[1]};
  assign fifo_count = fifo_write - fifo_read;
  assign sequence_count = 7'(fifo_count);

  // The first sequence goes to the bank of the write pointer's parity, the second to the other
  // bank, which is the next even entry when the pointer is odd.
  logic                  first_write;
  logic                  second_write;
  logic [BANK_BITS-1:0]  write_entry;
  logic [BANK_BITS-1:0]  entry_after;
  sequence_t             even_data;
  sequence_t             odd_data;
  logic [BANK_DEPTH-1:0] even_write;
  logic [BANK_DEPTH-1:0] odd_write;

  assign first_write = (push_count != 2'd0);
  assign second_write = (push_count == 2'd2);
  assign write_entry = fifo_write[BANK_BITS:1];
  assign entry_after = write_entry + 1'b1;
  assign even_data = fifo_write[0] ? push_second : push_first;
  assign odd_data = fifo_write[0] ? push_first : push_second;

  always_comb begin
    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
      even_write[entry] = fifo_write[0] ? (second_write && (entry_after == BANK_BITS'(entry)))
                                        : (first_write && (write_entry == BANK_BITS'(entry)));
      odd_write[entry] = (fifo_write[0] ? first_write : second_write) && (write_entry == BANK_BITS'(entry));
    end
  end

  // Each entry has a clock gate in place of an enable on its data flops
  for (genvar entry = 0; entry < BANK_DEPTH; entry++) begin : g_entry
    logic      even_clk;
    logic      odd_clk;
    sequence_t even_entry;
    sequence_t odd_entry;

    cmp_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (even_clk)
    );

    cmp_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_entry <= even_data;
    end

    always_ff @(posedge odd_clk) begin
      odd_entry <= odd_data;
    end

    assign bank_even[entry] = even_entry;
    assign bank_odd[entry] = odd_entry;
  end

  // HEAD PAIR
  // The two oldest sequences wait in registers. Each bank has one read index, so the sequence at
  // the read pointer and the one after it, which lie in different banks, are read in every cycle.
  sequence_t               head_first;
  sequence_t               head_second;
  logic [1:0]              head_count;
  logic [BANK_BITS-1:0]    even_read;
  logic [BANK_BITS-1:0]    odd_read;
  sequence_t               even_out;
  sequence_t               odd_out;
  sequence_t               read_first;
  sequence_t               read_second;
  logic [1:0]              fifo_ready;

  assign even_out = bank_even[even_read];
  assign odd_out = bank_odd[odd_read];
  assign read_first = fifo_read[0] ? odd_out : even_out;
  assign read_second = fifo_read[0] ? even_out : odd_out;
  assign fifo_ready = (fifo_count > POINTER_BITS'(1)) ? 2'd2 : 2'(fifo_count);

  // DECODE
  // A unit is the glue before a literal run: the previous sequence's offset and match length
  // bytes, then this sequence's token and literal length bytes. The bytes of 255 are counted by
  // comparing with the steps of 255, so no division is built. Both heads are decoded in every
  // cycle, the second from the state that the first leaves.
  typedef struct packed {
    logic [12:0] literals;
    logic [12:0] address;
    logic        last;
    logic [4:0]  token_index;
    logic [5:0]  glue;
    logic [11:0] offset;
    logic [7:0]  match_rest;
    logic [7:0]  token;
    logic [7:0]  literal_rest;
  } unit_t;

  typedef struct packed {
    logic        first;
    logic [12:0] address;
    logic [4:0]  match_bytes;
    logic [11:0] offset;
    logic [7:0]  match_rest;
  } decode_t;

  function automatic logic [4:0] steps_of_255(input logic [12:0] value, input logic [12:0] first);
    logic [4:0] count;
    count = 5'd0;
    for (int step = 0; step < 17; step++) begin
      if ({1'b0, value} >= ({1'b0, first} + 14'(255 * step))) begin
        count = 5'(step + 1);
      end
    end
    return count;
  endfunction

  function automatic unit_t unit_of(input logic [12:0] literals, input logic [11:0] length, input logic last,
                                    input decode_t state);
    unit_t      unit;
    logic [4:0] literal_bytes;
    logic [4:0] match_bytes;
    literal_bytes = steps_of_255(literals, 13'd15);
    match_bytes = last ? 5'd0 : steps_of_255({1'b0, length}, 13'd19);
    unit.literals = literals;
    unit.address = state.address;
    unit.last = last;
    unit.token_index = state.first ? 5'd0 : 5'd2 + state.match_bytes;
    unit.glue = {1'b0, unit.token_index} + 6'd1 + {1'b0, literal_bytes};
    unit.offset = state.offset;
    unit.match_rest = state.match_rest;
    unit.token = {(literal_bytes != 5'd0) ? 4'hF : literals[3:0],
                  last ? 4'h0 : (match_bytes != 5'd0) ? 4'hF : 4'(length - 12'd4)};
    unit.literal_rest = literals[7:0] + {3'd0, literal_bytes} - 8'd16;
    return unit;
  endfunction

  // A block's last sequence moves to the word after the block, where the packer waits until the
  // lane's next block arrives.
  function automatic decode_t state_after(input sequence_t source, input logic [12:0] address);
    decode_t     next;
    logic [12:0] literal_end;
    literal_end = address + source.literals;
    next.first = source.last;
    next.address = source.last ? {literal_end[12:3] + {9'd0, literal_end[2:0] != 3'd0}, 3'b000}
                               : literal_end + {1'b0, source.length};
    next.match_bytes = source.last ? 5'd0 : steps_of_255({1'b0, source.length}, 13'd19);
    next.offset = source.offset;
    next.match_rest = source.length[7:0] + {3'd0, next.match_bytes} - 8'd20;
    return next;
  endfunction

  decode_t decode_state;
  decode_t state_first;
  decode_t state_second;
  unit_t   unit_first;
  unit_t   unit_second;

  assign unit_first = unit_of(head_first.literals, head_first.length, head_first.last, decode_state);
  assign state_first = state_after(head_first, decode_state.address);
  assign unit_second = unit_of(head_second.literals, head_second.length, head_second.last, state_first);
  assign state_second = state_after(head_second, state_first.address);

  // UNIT PAIR
  // Two decoded units wait in order, so that a chunk can close one unit and open the next. The
  // placed chunk takes none, one or both; the heads move up behind the units kept, and the FIFO
  // refills the heads. The moves for each take are formed beforehand, since the take comes late.
  unit_t      decoded;
  unit_t      following;
  logic       decoded_valid;
  logic       following_valid;
  logic [1:0] unit_take;

  typedef struct packed {
    logic [1:0] kept;
    logic [1:0] moved;
    logic [1:0] heads_kept;
    logic [1:0] popped;
  } flow_t;

  function automatic flow_t flow_for(input logic [1:0] take);
    flow_t      flow;
    logic [1:0] units_free;
    logic [1:0] heads_free;
    flow.kept = {1'b0, decoded_valid} + {1'b0, following_valid} - take;
    units_free = 2'd2 - flow.kept;
    flow.moved = (head_count < units_free) ? head_count : units_free;
    flow.heads_kept = head_count - flow.moved;
    heads_free = 2'd2 - flow.heads_kept;
    flow.popped = (fifo_ready < heads_free) ? fifo_ready : heads_free;
    return flow;
  endfunction

  flow_t flow_none;
  flow_t flow_one;
  flow_t flow_two;
  flow_t flow;

  assign flow_none = flow_for(2'd0);
  assign flow_one = flow_for(2'd1);
  assign flow_two = flow_for(2'd2);
  assign flow = (unit_take == 2'd2) ? flow_two : (unit_take == 2'd1) ? flow_one : flow_none;

  always_ff @(posedge clk) begin
    if (flow.kept == 2'd0) begin
      decoded <= unit_first;
      following <= unit_second;
    end else if (flow.kept == 2'd1) begin
      if (unit_take == 2'd1) begin
        decoded <= following;
      end
      following <= unit_first;
    end
    if (flow.heads_kept == 2'd0) begin
      head_first <= read_first;
      head_second <= read_second;
    end else if (flow.heads_kept == 2'd1) begin
      if (flow.moved == 2'd1) begin
        head_first <= head_second;
      end
      head_second <= read_first;
    end
  end

  // GLUE BYTES
  // Eight bytes of a unit's glue from a multiple of eight on.
  typedef struct packed {
    logic [4:0]  token_index;
    logic [5:0]  glue;
    logic [11:0] offset;
    logic [7:0]  match_rest;
    logic [7:0]  token;
    logic [7:0]  literal_rest;
  } glue_t;

  function automatic glue_t glue_of(input unit_t unit);
    glue_t fields;
    fields.token_index = unit.token_index;
    fields.glue = unit.glue;
    fields.offset = unit.offset;
    fields.match_rest = unit.match_rest;
    fields.token = unit.token;
    fields.literal_rest = unit.literal_rest;
    return fields;
  endfunction

  function automatic logic [63:0] glue_bytes(input glue_t unit, input logic [2:0] eighth);
    logic [63:0] bytes;
    for (int lane = 0; lane < 8; lane++) begin
      logic [5:0] index;
      index = {eighth, 3'(lane)};
      if (index < {1'b0, unit.token_index}) begin
        if (index == 6'd0) begin
          bytes[8 * lane +: 8] = unit.offset[7:0];
        end else if (index == 6'd1) begin
          bytes[8 * lane +: 8] = {4'd0, unit.offset[11:8]};
        end else if (index == {1'b0, unit.token_index} - 6'd1) begin
          bytes[8 * lane +: 8] = unit.match_rest;
        end else begin
          bytes[8 * lane +: 8] = 8'hFF;
        end
      end else if (index == {1'b0, unit.token_index}) begin
        bytes[8 * lane +: 8] = unit.token;
      end else if (index == unit.glue - 6'd1) begin
        bytes[8 * lane +: 8] = unit.literal_rest;
      end else begin
        bytes[8 * lane +: 8] = 8'hFF;
      end
    end
    return bytes;
  endfunction

  // CHUNK PLAN
  // Each cycle places one chunk of up to eight bytes: the rest of a long glue, or a unit's glue and
  // its first literals, with the following unit's glue when the whole unit leaves room for it, or
  // literals followed by the next unit's glue when it fits. The chunk for the next cycle is planned
  // from the unit left after this one, at the store position after it.
  unit_t       current;
  logic        current_valid;
  logic [5:0]  current_index;

  logic        chunk_valid;
  glue_t       chunk_glue;
  logic [2:0]  chunk_glue_eighth;
  logic [3:0]  chunk_literal_count;
  logic [12:0] chunk_address;
  logic [LITERAL_WORDS/2-1:0] chunk_even_select;  // slot of the chunk's word with an even address
  logic [LITERAL_WORDS/2-1:0] chunk_odd_select;
  logic [TAG_BITS-1:0] chunk_even_tag;
  logic [TAG_BITS-1:0] chunk_odd_tag;
  logic        chunk_even_read;
  logic        chunk_odd_read;
  logic        chunk_end;
  logic [3:0]  chunk_glue_turn;
  logic [3:0]  chunk_literal_turn;
  logic [15:0] chunk_glue_mask;
  logic [15:0] chunk_literal_mask;
  logic [3:0]  chunk_following_turn;
  logic [15:0] chunk_following_mask;
  logic [4:0]  chunk_advance;
  logic        chunk_end_half;
  logic [2:0]  chunk_end_keep;

  logic [3:0]  store_position;
  logic [3:0]  plan_position;
  logic        place;

  assign plan_position = chunk_valid ? store_position + chunk_advance[3:0] : store_position;

  // The plan for the next chunk, with the unit that remains after it.
  logic        plan_valid;
  glue_t       plan_glue;
  logic [2:0]  plan_glue_eighth;
  logic [3:0]  plan_glue_count;
  logic [3:0]  plan_following_count;
  logic [3:0]  plan_literal_count;
  logic [12:0] plan_address;
  logic        plan_glue_first;
  logic        plan_end;
  logic [1:0]  plan_takes;
  unit_t       plan_unit;
  logic        plan_unit_valid;
  logic [5:0]  plan_index;

  always_comb begin
    logic [5:0]  glue_left;
    logic [12:0] decoded_room;
    logic [13:0] decoded_whole;
    plan_valid = 1'b0;
    plan_glue = glue_of(decoded);
    plan_glue_eighth = 3'd0;
    plan_glue_count = 4'd0;
    plan_following_count = 4'd0;
    plan_literal_count = 4'd0;
    plan_address = current.address;
    plan_glue_first = 1'b1;
    plan_end = 1'b0;
    plan_takes = 2'd0;
    plan_unit = current;
    plan_unit_valid = current_valid;
    plan_index = current_index;
    glue_left = current.glue - current_index;
    decoded_room = 13'd8 - {7'd0, decoded.glue};
    decoded_whole = {8'd0, decoded.glue} + {1'b0, decoded.literals} + {8'd0, following.glue};

    if (current_valid && (glue_left != 6'd0)) begin
      // REST OF A LONG GLUE
      plan_valid = 1'b1;
      plan_glue = glue_of(current);
      plan_glue_eighth = current_index[5:3];
      plan_glue_count = (glue_left > 6'd8) ? 4'd8 : glue_left[3:0];
      plan_index = (glue_left > 6'd8) ? current_index + 6'd8 : current.glue;
      plan_unit_valid = (glue_left > 6'd8) || (current.literals != 13'd0);
      plan_end = current.last && (glue_left <= 6'd8) && (current.literals == 13'd0);
    end else if (current_valid) begin
      // LITERALS, AND THE NEXT GLUE IF IT FITS
      plan_valid = 1'b1;
      plan_literal_count = (current.literals > 13'd8) ? 4'd8 : current.literals[3:0];
      plan_glue_first = 1'b0;
      plan_unit.literals = current.literals - {9'd0, plan_literal_count};
      plan_unit.address = current.address + {9'd0, plan_literal_count};
      plan_unit_valid = (current.literals > 13'd8);
      plan_end = current.last && (current.literals <= 13'd8);
      if (!current.last && (current.literals <= 13'd8) && decoded_valid && (decoded.glue <= 6'd8)
          && (current.literals <= decoded_room)) begin
        plan_glue_count = decoded.glue[3:0];
        plan_takes = 2'd1;
        plan_unit = decoded;
        plan_unit_valid = (decoded.literals != 13'd0);
        plan_index = decoded.glue;
        plan_end = decoded.last && (decoded.literals == 13'd0);
      end
    end else if (decoded_valid) begin
      // A NEW UNIT: ITS GLUE AND THE FIRST LITERALS
      plan_valid = 1'b1;
      plan_takes = 2'd1;
      plan_address = decoded.address;
      plan_glue_count = (decoded.glue > 6'd8) ? 4'd8 : decoded.glue[3:0];
      plan_literal_count = (decoded.glue >= 6'd8) ? 4'd0
                           : (decoded.literals > decoded_room) ? 4'(decoded_room) : decoded.literals[3:0];
      plan_unit = decoded;
      plan_unit.literals = decoded.literals - {9'd0, plan_literal_count};
      plan_unit.address = decoded.address + {9'd0, plan_literal_count};
      plan_index = (decoded.glue > 6'd8) ? 6'd8 : decoded.glue;
      plan_unit_valid = (decoded.glue > 6'd8) || (decoded.literals != {9'd0, plan_literal_count});
      plan_end = decoded.last && (decoded.glue <= 6'd8) && (decoded.literals == {9'd0, plan_literal_count});
      if (!decoded.last && following_valid && (decoded_whole <= 14'd8)) begin
        plan_following_count = following.glue[3:0];
        plan_takes = 2'd2;
        plan_unit = following;
        plan_unit_valid = (following.literals != 13'd0);
        plan_index = following.glue;
        plan_end = following.last && (following.literals == 13'd0);
      end
    end
  end

  // Store positions of the planned chunk's glue and literals, and the masks that select them.
  logic [3:0]  plan_count;
  logic [3:0]  plan_glue_at;
  logic [3:0]  plan_literal_at;
  logic [15:0] plan_glue_mask;
  logic [15:0] plan_literal_mask;
  logic [3:0]  plan_following_at;
  logic [15:0] plan_following_mask;
  logic [3:0]  plan_after;
  logic [4:0]  plan_advance;

  function automatic logic [15:0] byte_mask(input logic [3:0] from, input logic [3:0] count);
    logic [15:0] mask;
    for (int position = 0; position < 16; position++) begin
      mask[position] = ((4'(position) - from) < count);
    end
    return mask;
  endfunction

  assign plan_count = plan_glue_count + plan_literal_count + plan_following_count;
  assign plan_glue_at = plan_position + (plan_glue_first ? 4'd0 : plan_literal_count);
  assign plan_literal_at = plan_position + (plan_glue_first ? plan_glue_count : 4'd0);
  assign plan_glue_mask = byte_mask(plan_glue_at, plan_glue_count);
  assign plan_literal_mask = byte_mask(plan_literal_at, plan_literal_count);
  assign plan_following_at = plan_position + plan_glue_count + plan_literal_count;
  assign plan_following_mask = byte_mask(plan_following_at, plan_following_count);
  assign plan_after = plan_position + plan_count;
  // A block's last chunk completes its word: the next block starts on a new word.
  assign plan_advance = {1'b0, plan_count} + ((plan_end && (plan_after[2:0] != 3'd0)) ? 5'd8 - {2'd0, plan_after[2:0]}
                                                                                     : 5'd0);

  always_ff @(posedge clk) begin
    if (!chunk_valid || place) begin
      chunk_glue <= plan_glue;
      chunk_glue_eighth <= plan_glue_eighth;
      chunk_literal_count <= plan_literal_count;
      chunk_address <= plan_address;
      chunk_even_select <= plan_even_select;
      chunk_odd_select <= plan_odd_select;
      chunk_even_tag <= plan_even_word[9:SLOT_BITS];
      chunk_odd_tag <= plan_odd_word[9:SLOT_BITS];
      chunk_even_read <= plan_even_read;
      chunk_odd_read <= plan_odd_read;
      chunk_end <= plan_end;
      chunk_glue_turn <= plan_glue_at;
      chunk_literal_turn <= plan_literal_at - {1'b0, plan_address[2:0]} + {plan_address[3], 3'b000};
      chunk_glue_mask <= plan_glue_mask;
      chunk_literal_mask <= plan_literal_mask;
      chunk_following_turn <= plan_following_at;
      chunk_following_mask <= plan_following_mask;
      chunk_advance <= plan_advance;
      chunk_end_half <= 1'(4'(plan_after - 4'd1) >> 3);
      chunk_end_keep <= plan_after[2:0];
      current <= plan_unit;
      current_index <= plan_index;
    end
  end

  assign unit_take = (!chunk_valid || place) ? plan_takes : 2'd0;

  // LITERAL WORD BUFFER
  // Ring words from the oldest literal still to be placed on, each in the slot of its low address
  // bits, with the rest of its address as a tag. The oldest word follows the chunk a cycle late,
  // which only delays reading ahead. A new block empties the buffer, since a slot's tag would match
  // a word 1,024 words on.
  logic [TAG_BITS-1:0]      buffer_tag [LITERAL_WORDS];
  logic [LITERAL_WORDS-1:0] buffer_filled;
  logic [63:0]              buffer_data [LITERAL_WORDS];
  logic [9:0]               oldest_word;
  logic [9:0]               oldest_next;
  logic [12:0]              oldest_literal;

  assign oldest_literal = (chunk_valid && (chunk_literal_count != 4'd0)) ? chunk_address
                          : (current_valid && (current.literals != 13'd0)) ? current.address
                          : decoded_valid ? decoded.address : decode_state.address;
  assign oldest_next = block_start ? block_first_word : oldest_literal[12:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_word <= '0;
    end else begin
      oldest_word <= oldest_next;
    end
  end

  // READ AHEAD
  // Each macro reads its own words in order from a pointer of its own, kept with the word four on;
  // the registered grant picks one, so the late grant only loads fill_pending. Whether each word
  // may be read is formed a cycle ahead against that cycle's oldest word and read limit, which can
  // only grow, so the request and the row come from registers and a word is read a cycle after it
  // is written at the earliest. A jump of the oldest word would leave a pointer behind, so both
  // words move up to the macro's first word at or after the next oldest word. Reads stop at the
  // window's end and at the last word written, or at the block's end once its last word is in the
  // ring, so the other lane's words are never read.
  logic [3:0][9:0] fetch_pointer;
  logic [3:0][9:0] fetch_stepped;
  logic [3:0]      pointer_readable;
  logic [3:0]      stepped_readable;
  logic [3:0][9:0] fetch_word;
  logic [9:0]      read_limit;
  logic [3:0]      fill_pending;
  logic [3:0][RANK_BITS-1:0] fill_rank;
  logic [3:0][TAG_BITS-1:0]  fill_tag;

  assign read_limit = block_closed ? block_end_word : ring_written;

  // The first word of each macro at or after a word.
  function automatic logic [9:0] macro_floor(input logic [9:0] word, input logic [1:0] macro);
    return word + {8'd0, macro - word[1:0]};
  endfunction

  // Within a block the oldest word moves on by at most 512 words, and a pointer runs at most the
  // window and a step ahead of it, so a distance with bit 9 set is a pointer left behind. A new
  // block may start more than 512 words on, so its pointers are set outright.
  function automatic logic behind(input logic [9:0] word, input logic [9:0] floor);
    logic [9:0] distance;
    distance = word - floor;
    return distance[9];
  endfunction

  function automatic logic [9:0] not_behind(input logic [9:0] word, input logic [9:0] floor);
    return behind(word, floor) ? floor : word;
  endfunction

  function automatic logic readable(input logic [9:0] word);
    logic [9:0] ahead;
    logic [9:0] written_ahead;
    ahead = word - oldest_word;
    written_ahead = read_limit - word;
    return (ahead < 10'(LITERAL_WORDS)) && !written_ahead[9] && (written_ahead != 10'd0);
  endfunction

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      fetch_word[macro] = fill_pending[macro] ? fetch_stepped[macro] : fetch_pointer[macro];
      literal_read_request[macro] = fill_pending[macro] ? stepped_readable[macro] : pointer_readable[macro];
      literal_read_row[macro] = fetch_word[macro][8:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int macro = 0; macro < 4; macro++) begin
        fetch_pointer[macro] <= 10'(macro);
        fetch_stepped[macro] <= 10'(macro + 4);
      end
      pointer_readable <= '0;
      stepped_readable <= '0;
      fill_pending <= '0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        logic [9:0] floor;
        logic [9:0] step_word;
        floor = macro_floor(oldest_next, 2'(macro));
        step_word = fetch_word[macro] + 10'd4;
        fetch_pointer[macro] <= block_start ? floor : not_behind(fetch_word[macro], floor);
        fetch_stepped[macro] <= block_start ? floor + 10'd4 : not_behind(step_word, floor);
        pointer_readable[macro] <= !block_start
                                   && (behind(fetch_word[macro], floor) ? readable(floor) : readable(fetch_word[macro]));
        stepped_readable[macro] <= !block_start && (behind(step_word, floor) ? readable(floor) : readable(step_word));
      end
      fill_pending <= literal_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      fill_rank[macro] <= fetch_word[macro][SLOT_BITS-1:2];
      fill_tag[macro] <= fetch_word[macro][9:SLOT_BITS];
    end
  end

  // A slot's old word is behind the oldest word when a read replaces it, so it stays marked filled
  // until the new word arrives: its tag then no longer matches any word a chunk reads.
  logic [LITERAL_WORDS-1:0] slot_fill;

  always_comb begin
    for (int slot = 0; slot < LITERAL_WORDS; slot++) begin
      slot_fill[slot] = fill_pending[slot % 4] && (fill_rank[slot % 4] == RANK_BITS'(slot / 4));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_filled <= '0;
    end else if (block_start) begin
      buffer_filled <= '0;
    end else begin
      buffer_filled <= buffer_filled | slot_fill;
    end
  end

  // Each slot has a clock gate in place of an enable on its data flops
  for (genvar slot = 0; slot < LITERAL_WORDS; slot++) begin : g_slot
    logic                slot_clk;
    logic [63:0]         slot_data;
    logic [TAG_BITS-1:0] slot_tag;

    cmp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_fill[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= ring_read_data[slot % 4];
      slot_tag <= fill_tag[slot % 4];
    end

    assign buffer_data[slot] = slot_data;
    assign buffer_tag[slot] = slot_tag;
  end

  // Words whose read has been granted may be overwritten in the ring: all words before the
  // nearest pointer. The pointers lie within the window and a step of each other, so the sign of a
  // 7-bit difference orders two of them.
  logic [9:0] lower_word;
  logic [9:0] upper_word;
  logic [9:0] nearest_word;

  function automatic logic [9:0] nearer(input logic [9:0] first, input logic [9:0] second);
    logic [6:0] difference;
    difference = 7'(second - first);
    return difference[6] ? second : first;
  endfunction

  assign lower_word = nearer(fetch_word[0], fetch_word[1]);
  assign upper_word = nearer(fetch_word[2], fetch_word[3]);
  assign nearest_word = nearer(lower_word, upper_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      literal_free_word <= '0;
    end else if (block_start) begin
      literal_free_word <= block_first_word;
    end else begin
      literal_free_word <= nearest_word;
    end
  end

  // PLACEMENT
  // The chunk's glue and its literal window turn into place in a store of two words, which are
  // sent in turn.
  logic         literals_ready;
  logic [127:0] window;
  logic [127:0] glue_turned;
  logic [127:0] following_turned;
  logic [127:0] literals_turned;
  logic [127:0] store;
  logic [4:0]   store_fill;
  logic         send_half;
  logic [1:0]   half_last;
  logic [1:0][2:0] half_keep;
  logic         send;

  function automatic logic [127:0] turn(input logic [127:0] bytes, input logic [3:0] amount);
    logic [255:0] doubled;
    doubled = {bytes, bytes} << {amount, 3'b000};
    return doubled[255:128];
  endfunction

  // The chunk's two words lie in an even and an odd slot, whose selects come decoded from the
  // chunk's registers, so the window is one level of selection from the buffer into the turn. The
  // even word is taken as the low half, and the turn moves the halves when the first word is odd.
  logic [63:0] even_word_data;
  logic [63:0] odd_word_data;

  always_comb begin
    even_word_data = '0;
    odd_word_data = '0;
    for (int pair = 0; pair < LITERAL_WORDS / 2; pair++) begin
      even_word_data = even_word_data | (chunk_even_select[pair] ? buffer_data[2 * pair] : 64'd0);
      odd_word_data = odd_word_data | (chunk_odd_select[pair] ? buffer_data[2 * pair + 1] : 64'd0);
    end
  end

  assign window = {odd_word_data, even_word_data};

  // Whether the chunk's words are in the buffer is formed a cycle ahead, so that place comes from
  // registers: for the chunk that stays and for the one planned, from the slots as this cycle's
  // fills leave them. A new block finds no chunk, and the slots it empties are read from the
  // register a cycle later.
  logic [TAG_BITS:0]          slot_next [LITERAL_WORDS];
  logic [9:0]                 plan_even_word;
  logic [9:0]                 plan_odd_word;
  logic [LITERAL_WORDS/2-1:0] plan_even_select;
  logic [LITERAL_WORDS/2-1:0] plan_odd_select;
  logic                       plan_second;
  logic                       plan_even_read;
  logic                       plan_odd_read;
  logic [TAG_BITS:0]          stay_even;
  logic [TAG_BITS:0]          stay_odd;
  logic [TAG_BITS:0]          planned_even;
  logic [TAG_BITS:0]          planned_odd;
  logic                       ready_stay;
  logic                       ready_planned;

  assign plan_even_word = plan_address[12:3] + {9'd0, plan_address[3]};
  assign plan_odd_word = {plan_address[12:4], 1'b1};
  assign plan_even_select = (LITERAL_WORDS/2)'(1) << plan_even_word[SLOT_BITS-1:1];
  assign plan_odd_select = (LITERAL_WORDS/2)'(1) << plan_odd_word[SLOT_BITS-1:1];
  assign plan_second = ({1'b0, plan_address[2:0]} + plan_literal_count) > 4'd8;
  assign plan_even_read = plan_address[3] ? plan_second : (plan_literal_count != 4'd0);
  assign plan_odd_read = plan_address[3] ? (plan_literal_count != 4'd0) : plan_second;

  always_comb begin
    stay_even = '0;
    stay_odd = '0;
    planned_even = '0;
    planned_odd = '0;
    for (int slot = 0; slot < LITERAL_WORDS; slot++) begin
      slot_next[slot] = slot_fill[slot] ? {1'b1, fill_tag[slot % 4]} : {buffer_filled[slot], buffer_tag[slot]};
    end
    for (int pair = 0; pair < LITERAL_WORDS / 2; pair++) begin
      stay_even = stay_even | (chunk_even_select[pair] ? slot_next[2 * pair] : '0);
      stay_odd = stay_odd | (chunk_odd_select[pair] ? slot_next[2 * pair + 1] : '0);
      planned_even = planned_even | (plan_even_select[pair] ? slot_next[2 * pair] : '0);
      planned_odd = planned_odd | (plan_odd_select[pair] ? slot_next[2 * pair + 1] : '0);
    end
  end

  assign ready_stay = (!chunk_even_read || (stay_even == {1'b1, chunk_even_tag}))
                      && (!chunk_odd_read || (stay_odd == {1'b1, chunk_odd_tag}));
  assign ready_planned = (!plan_even_read || (planned_even == {1'b1, plan_even_word[9:SLOT_BITS]}))
                         && (!plan_odd_read || (planned_odd == {1'b1, plan_odd_word[9:SLOT_BITS]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      literals_ready <= 1'b0;
    end else if (!chunk_valid || place) begin
      literals_ready <= ready_planned;
    end else begin
      literals_ready <= ready_stay;
    end
  end
  // The chunk's glue belongs to the unit registered with it, and the following glue to the unit
  // left after it.
  assign glue_turned = turn({64'd0, glue_bytes(chunk_glue, chunk_glue_eighth)}, chunk_glue_turn);
  assign following_turned = turn({64'd0, glue_bytes(glue_of(current), 3'd0)}, chunk_following_turn);
  assign literals_turned = turn(window, chunk_literal_turn);
  assign word_ready = (store_fill >= 5'd8);
  assign send = word_send;
  assign place = chunk_valid && literals_ready && ((store_fill <= 5'd8) || send);

  always_ff @(posedge clk) begin
    if (place) begin
      for (int position = 0; position < 16; position++) begin
        if (chunk_glue_mask[position]) begin
          store[8 * position +: 8] <= glue_turned[8 * position +: 8];
        end else if (chunk_following_mask[position]) begin
          store[8 * position +: 8] <= following_turned[8 * position +: 8];
        end else if (chunk_literal_mask[position]) begin
          store[8 * position +: 8] <= literals_turned[8 * position +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      even_read <= '0;
      odd_read <= '0;
      head_count <= '0;
      decoded_valid <= 1'b0;
      following_valid <= 1'b0;
      decode_state <= '{first: 1'b1, default: '0};
      current_valid <= 1'b0;
      chunk_valid <= 1'b0;
      store_position <= '0;
      store_fill <= '0;
      send_half <= 1'b0;
      half_last <= '0;
      half_keep <= '0;
    end else begin
      fifo_write <= fifo_write + POINTER_BITS'(push_count);
      fifo_read <= fifo_read + POINTER_BITS'(flow.popped);
      even_read <= even_read + BANK_BITS'((flow.popped == 2'd2) || ((flow.popped == 2'd1) && !fifo_read[0]));
      odd_read <= odd_read + BANK_BITS'((flow.popped == 2'd2) || ((flow.popped == 2'd1) && fifo_read[0]));
      head_count <= flow.heads_kept + flow.popped;
      if (flow.moved == 2'd1) begin
        decode_state <= state_first;
      end else if (flow.moved == 2'd2) begin
        decode_state <= state_second;
      end else if (block_start) begin
        decode_state.address <= {block_first_word, 3'b000};
      end
      decoded_valid <= (flow.kept + flow.moved) != 2'd0;
      following_valid <= (flow.kept + flow.moved) == 2'd2;
      if (!chunk_valid || place) begin
        chunk_valid <= plan_valid;
        current_valid <= plan_unit_valid;
      end
      if (place) begin
        store_position <= store_position + chunk_advance[3:0];
      end
      store_fill <= store_fill - (send ? 5'd8 : 5'd0) + (place ? chunk_advance : 5'd0);
      if (send) begin
        send_half <= !send_half;
        half_last[send_half] <= 1'b0;
      end
      if (place && chunk_end) begin
        half_last[chunk_end_half] <= 1'b1;
        half_keep[chunk_end_half] <= chunk_end_keep;
      end
    end
  end

  assign word_data = send_half ? store[127:64] : store[63:0];
  assign word_last = half_last[send_half];
  assign word_keep = (!half_last[send_half] || (half_keep[send_half] == 3'd0)) ? 8'hFF
                     : 8'((9'd1 << half_keep[send_half]) - 9'd1);

  // CHECKS
  property fifo_no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      ({1'b0, fifo_count} + {{(POINTER_BITS-1){1'b0}}, push_count}) <= (POINTER_BITS+1)'(SEQUENCE_DEPTH);
  endproperty
  assert property (fifo_no_overflow);

  property fifo_no_underflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      {{(POINTER_BITS-2){1'b0}}, flow.popped} <= fifo_count;
  endproperty
  assert property (fifo_no_underflow);

  property store_no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      store_fill <= 5'd16;
  endproperty
  assert property (store_no_overflow);

  // A lane takes its next block only once it has sent the last one, so a new block finds the
  // packer empty.
  property block_starts_empty;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      block_start |-> (decode_state.first && (fifo_count == '0) && (head_count == 2'd0) && !decoded_valid
                       && !current_valid && !chunk_valid && (store_fill == 5'd0));
  endproperty
  assert property (block_starts_empty);

  property send_only_whole_words;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      send |-> word_ready;
  endproperty
  assert property (send_only_whole_words);

endmodule
