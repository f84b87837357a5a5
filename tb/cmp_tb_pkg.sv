// Stream sender with credits, stream receiver, AHB-Lite master and scoreboard of the top-level testbench.
package cmp_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import lz4_tb_pkg::*;

  localparam int SLOTS        = 6;
  localparam int BEAT_BYTES   = 64;
  localparam int BLOCK_BYTES  = 4096;
  localparam int SLOT_CREDITS = 3;

  // REGISTER MAP

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL       = 12'h004;
  localparam logic [11:0] ADDRESS_DEPTH_FAST    = 12'h008;
  localparam logic [11:0] ADDRESS_DEPTH_DEEP    = 12'h00C;
  localparam logic [11:0] ADDRESS_SIZE_POOR     = 12'h010;
  localparam logic [11:0] ADDRESS_SIZE_GOOD     = 12'h014;
  localparam logic [11:0] ADDRESS_WINDOWS       = 12'h018;
  localparam logic [11:0] ADDRESS_BLOCKS_FAST   = 12'h020;
  localparam logic [11:0] ADDRESS_BLOCKS_NORMAL = 12'h024;
  localparam logic [11:0] ADDRESS_BLOCKS_DEEP   = 12'h028;
  localparam logic [11:0] ADDRESS_IN_BYTES      = 12'h02C;
  localparam logic [11:0] ADDRESS_OUT_BYTES     = 12'h030;
  localparam logic [11:0] ADDRESS_STALL_CYCLES  = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4C5A_4301;

  localparam int LEVEL_FAST   = 0;
  localparam int LEVEL_NORMAL = 1;
  localparam int LEVEL_DEEP   = 2;

  // Reset value and writable bits of every register, and whether it is writable
  function automatic bit register_info(input logic [11:0] address, output logic [31:0] reset_value,
                                       output logic [31:0] writable);
    writable = 32'h0;
    reset_value = 32'h0;
    case (address)
      ADDRESS_ID: begin
        reset_value = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        writable = 32'h0000_0007;
      end
      ADDRESS_DEPTH_FAST: begin
        reset_value = 32'h0000_0800;
        writable = 32'h0000_FFFF;
      end
      ADDRESS_DEPTH_DEEP: begin
        reset_value = 32'h0000_0040;
        writable = 32'h0000_FFFF;
      end
      ADDRESS_SIZE_POOR: begin
        reset_value = 32'h0000_0F00;
        writable = 32'h0000_1FFF;
      end
      ADDRESS_SIZE_GOOD: begin
        reset_value = 32'h0000_0800;
        writable = 32'h0000_1FFF;
      end
      ADDRESS_WINDOWS: begin
        reset_value = 32'h0000_003C;
        writable = 32'h0000_003F;
      end
      ADDRESS_BLOCKS_FAST, ADDRESS_BLOCKS_NORMAL, ADDRESS_BLOCKS_DEEP,
      ADDRESS_IN_BYTES, ADDRESS_OUT_BYTES, ADDRESS_STALL_CYCLES: begin
      end
      default: begin
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDRESS_ID:            return "ID";
      ADDRESS_CONTROL:       return "CONTROL";
      ADDRESS_DEPTH_FAST:    return "DEPTH_FAST";
      ADDRESS_DEPTH_DEEP:    return "DEPTH_DEEP";
      ADDRESS_SIZE_POOR:     return "SIZE_POOR";
      ADDRESS_SIZE_GOOD:     return "SIZE_GOOD";
      ADDRESS_WINDOWS:       return "WINDOWS";
      ADDRESS_BLOCKS_FAST:   return "BLOCKS_FAST";
      ADDRESS_BLOCKS_NORMAL: return "BLOCKS_NORMAL";
      ADDRESS_BLOCKS_DEEP:   return "BLOCKS_DEEP";
      ADDRESS_IN_BYTES:      return "IN_BYTES";
      ADDRESS_OUT_BYTES:     return "OUT_BYTES";
      ADDRESS_STALL_CYCLES:  return "STALL_CYCLES";
      default:               return $sformatf("unmapped 0x%03h", address);
    endcase
  endfunction

  function automatic logic [7:0] make_field(input int level, input int window_code);
    logic [7:0] field;
    field = 8'h10;
    field[1:0] = level[1:0];
    field[3:2] = window_code[1:0];
    return field;
  endfunction

  // LEVEL SETTINGS

  // The testbench's copy of the RW registers and the level decision they give
  class cmp_settings;
    logic [31:0] control;
    logic [31:0] depth_fast;
    logic [31:0] depth_deep;
    logic [31:0] size_poor;
    logic [31:0] size_good;
    logic [31:0] windows;

    function new();
      defaults();
    endfunction

    function void defaults();
      control = 32'h0;
      depth_fast = 32'h800;
      depth_deep = 32'h40;
      size_poor = 32'hF00;
      size_good = 32'h800;
      windows = 32'h3C;
    endfunction

    function void write(input logic [11:0] address, input logic [31:0] value);
      case (address)
        ADDRESS_CONTROL:    control = value & 32'h7;
        ADDRESS_DEPTH_FAST: depth_fast = value & 32'hFFFF;
        ADDRESS_DEPTH_DEEP: depth_deep = value & 32'hFFFF;
        ADDRESS_SIZE_POOR:  size_poor = value & 32'h1FFF;
        ADDRESS_SIZE_GOOD:  size_good = value & 32'h1FFF;
        ADDRESS_WINDOWS:    windows = value & 32'h3F;
        default: ;
      endcase
    endfunction

    function logic [31:0] read(input logic [11:0] address);
      case (address)
        ADDRESS_ID:         return ID_VALUE;
        ADDRESS_CONTROL:    return control;
        ADDRESS_DEPTH_FAST: return depth_fast;
        ADDRESS_DEPTH_DEEP: return depth_deep;
        ADDRESS_SIZE_POOR:  return size_poor;
        ADDRESS_SIZE_GOOD:  return size_good;
        ADDRESS_WINDOWS:    return windows;
        default:            return 32'h0;
      endcase
    endfunction

    function int level(input int depth, input int last_size);
      if (control[0]) begin
        return (control[2:1] == 2'd3) ? LEVEL_DEEP : int'(control[2:1]);
      end
      if ((depth >= int'(depth_fast)) || (last_size >= int'(size_poor))) begin
        return LEVEL_FAST;
      end
      if ((depth <= int'(depth_deep)) && (last_size <= int'(size_good))) begin
        return LEVEL_DEEP;
      end
      return LEVEL_NORMAL;
    endfunction

    function logic [7:0] field(input int level);
      return make_field(level, int'(windows[2 * level +: 2]));
    endfunction

    // Every level field that some last size could give at this depth
    function void possible_fields(input int depth, ref logic [7:0] fields[$]);
      bit seen[3];
      int sizes[4];
      fields.delete();
      sizes[0] = 0;
      sizes[1] = int'(size_good);
      sizes[2] = int'(size_poor) - 1;
      sizes[3] = 8191;
      foreach (sizes[i]) begin
        if (sizes[i] >= 0) begin
          seen[level(depth, sizes[i])] = 1'b1;
        end
      end
      // a size strictly between the two thresholds
      if (int'(size_poor) > int'(size_good) + 1) begin
        seen[level(depth, int'(size_good) + 1)] = 1'b1;
      end
      for (int l = 0; l < 3; l++) begin
        if (seen[l]) begin
          fields.push_back(field(l));
        end
      end
    endfunction
  endclass

  // RANDOM NUMBERS

  // A generator of its own, so that every simulator draws the same stimulus for a seed
  class cmp_random;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return int'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(input int low, input int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // TEST DATA

  function automatic byte_queue_t random_data(cmp_random random, input int size);
    byte_queue_t data;
    for (int i = 0; i < size; i++) begin
      data.push_back(8'(random.next()));
    end
    return data;
  endfunction

  // Words from a small vocabulary: compresses to well under half at every level
  function automatic byte_queue_t text_data(cmp_random random, input int size);
    string words[16] = '{"queue ", "block ", "engine ", "frame ", "the ", "of ", "stream ", "credit ",
                         "window ", "level ", "offset ", "and ", "packet ", "to ", "header ", "slot "};
    byte_queue_t data;
    string word;
    while (data.size() < size) begin
      word = words[random.range(0, 15)];
      for (int i = 0; i < word.len() && data.size() < size; i++) begin
        data.push_back(word[i]);
      end
    end
    return data;
  endfunction

  // A random chunk, random filler and the chunk again, `distance` bytes after its start
  function automatic byte_queue_t far_repeat_data(cmp_random random, input int size, input int chunk,
                                                  input int distance);
    byte_queue_t data;
    data = random_data(random, size);
    for (int i = 0; i < chunk; i++) begin
      if (distance + i < size) begin
        data[distance + i] = data[i];
      end
    end
    return data;
  endfunction

  // The engine's hash of a 32-bit word: bank in bits 2:0, index in bits 9:3
  function automatic logic [9:0] word_hash(input logic [31:0] word);
    logic [31:0] mixed;
    mixed = word ^ (word >> 10) ^ (word >> 20) ^ (word >> 30);
    return mixed[9:0];
  endfunction

  localparam int DENSE_STEPS[3] = '{1, 3, 5};

  // Whether eight four-byte words keep every match of dense_sequence_data at exactly four bytes
  function automatic bit dense_words_fit(input logic [7:0][31:0] words);
    logic [9:0]  hashes[8];
    logic [9:0]  hash_here;
    logic [63:0] pair;
    int          first;
    int          second;
    for (int c = 0; c < 8; c++) begin
      hashes[c] = word_hash(words[c]);
      for (int other = 0; other < c; other++) begin
        if ((hashes[other] == hashes[c]) || (words[other][7:0] == words[c][7:0])) begin
          return 1'b0;
        end
      end
    end
    foreach (DENSE_STEPS[s]) begin
      for (int i = 0; i < 8; i++) begin
        first = (i * DENSE_STEPS[s]) % 8;
        second = ((i + 1) * DENSE_STEPS[s]) % 8;
        pair = {words[second], words[first]};
        for (int k = 0; k < 4; k++) begin
          hash_here = word_hash(pair[8 * k +: 32]);
          // no position inside the pair overwrites a word's dictionary entry
          for (int c = 0; c < 8; c++) begin
            if ((k > 0) && (hash_here == hashes[c])) begin
              return 1'b0;
            end
          end
          // the second word, in the middle of a beat, wins its bank
          if (((i % 2) == 0) && (hash_here[2:0] == hashes[second][2:0])) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // A 1 KB literal run, then eight four-byte words in rounds of eight: round r takes word
  // (i * step) mod 8 in place i, the step cycling through 1, 3 and 5, so that no word is followed
  // by the same word twice in a row. Each word's first byte has bit 7 set and its other bytes not,
  // and the words are drawn again until dense_words_fit holds. At the fast level every word after
  // the first round is then a match of exactly four bytes, two a beat, the most sequences that
  // reconciliation can write in a cycle. The sequences repeat every 24, not every 32, so that one
  // written over an unread entry of a 32-entry queue differs from it.
  function automatic byte_queue_t dense_sequence_data(cmp_random random);
    byte_queue_t       data;
    logic [7:0][31:0]  words;
    int                step;
    data = random_data(random, 1024);
    do begin
      for (int c = 0; c < 8; c++) begin
        words[c] = random.next() & 32'h7F7F_7F7F | 32'h0000_0080;
      end
    end while (!dense_words_fit(words));
    for (int round = 0; data.size() < 4096; round++) begin
      step = DENSE_STEPS[round % 3];
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 4; k++) begin
          data.push_back(words[(i * step) % 8][8 * k +: 8]);
        end
      end
    end
    while (data.size() > 4096) begin
      void'(data.pop_back());
    end
    return data;
  endfunction

  // Largest match offset of an LZ4 block, or -1 when the block can't be parsed
  function automatic int lz4_largest_offset(input byte_queue_t block);
    int position;
    int token;
    int literals;
    int extra;
    int offset;
    int largest;
    position = 0;
    largest = 0;
    while (position < block.size()) begin
      token = int'(block[position]);
      literals = token >> 4;
      position++;
      if (literals == 15) begin
        do begin
          if (position >= block.size()) begin
            return -1;
          end
          extra = int'(block[position]);
          position++;
          literals += extra;
        end while (extra == 255);
      end
      position += literals;
      if (position >= block.size()) begin
        break;
      end
      if (position + 2 > block.size()) begin
        return -1;
      end
      offset = int'(block[position]) | (int'(block[position + 1]) << 8);
      position += 2;
      if (offset > largest) begin
        largest = offset;
      end
      if ((token & 15) == 15) begin
        do begin
          if (position >= block.size()) begin
            return -1;
          end
          extra = int'(block[position]);
          position++;
        end while (extra == 255);
      end
    end
    return largest;
  endfunction

  // EXPECTED OUTPUT BY CONTENT

  class cmp_expected;
    byte_queue_t data;
    logic [7:0]  field;
    byte_queue_t compressed;
    int          next;
  endclass

  // Model outputs of the vector sets, found by a block's bytes and level field
  class cmp_reference;
    cmp_expected entries[$];
    int          first[longint unsigned];

    // levels 2 and 3 are both deep
    static function logic [7:0] canonical(input logic [7:0] field);
      logic [7:0] result;
      result = field;
      if (result[1:0] == 2'd3) begin
        result[1:0] = 2'd2;
      end
      return result;
    endfunction

    static function longint unsigned digest(input byte_queue_t data);
      longint unsigned value;
      value = 64'hCBF2_9CE4_8422_2325;
      foreach (data[i]) begin
        value ^= longint'(data[i]);
        value *= 64'h0000_0100_0000_01B3;
      end
      return value ^ longint'(data.size());
    endfunction

    function void add(input byte_queue_t data, input logic [7:0] field, input byte_queue_t compressed);
      cmp_expected entry;
      longint unsigned key;
      key = digest(data);
      entry = new();
      entry.data = data;
      entry.field = canonical(field);
      entry.compressed = compressed;
      entry.next = first.exists(key) ? first[key] : -1;
      entries.push_back(entry);
      first[key] = entries.size() - 1;
    endfunction

    function void add_set(vector_set set);
      foreach (set.blocks[i]) begin
        add(set.input_bytes(i), set.blocks[i].level, set.expected_bytes(i));
      end
    endfunction

    function bit lookup(input byte_queue_t data, input logic [7:0] field, output byte_queue_t compressed);
      longint unsigned key;
      int index;
      key = digest(data);
      if (!first.exists(key)) begin
        return 1'b0;
      end
      index = first[key];
      while (index >= 0) begin
        if ((entries[index].field == canonical(field)) && (first_difference(entries[index].data, data) < 0)) begin
          compressed = entries[index].compressed;
          return 1'b1;
        end
        index = entries[index].next;
      end
      return 1'b0;
    endfunction
  endclass

  // INPUT STREAM

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic [2:0]   slot;
    logic         last;
    int           source;        // index of the block the sender was given
    int           source_size;   // its bytes
    int           beat;          // beat number inside it
  } stream_beat_t;

  // Beats waiting on one slot (a class, so that no queue is taken from an array by a variable index)
  class cmp_beat_queue;
    stream_beat_t beats[$];
  endclass

  // AXI4-Stream sender that presents a beat of a slot only while it holds a credit of that slot
  class cmp_sender;
    cmp_beat_queue pending[SLOTS];
    cmp_beat_queue sent[SLOTS];        // accepted beats of each slot's unfinished block
    int           sent_bytes[SLOTS];
    int           credits[SLOTS];
    bit           slot_enabled[SLOTS];
    int           idle_percent;   // chance of presenting nothing in a cycle that has a credit
    bit           ignore_credits; // breaks the credit rule on purpose while s_axis_tready is high
    int           next_slot;
    bit           presenting;
    int           presenting_slot;
    stream_beat_t presented;
    int           sources;
    cmp_random    random;
    longint       accepted_bytes;
    longint       accepted_beats;

    function new(cmp_random random_source);
      random = random_source;
      idle_percent = 0;
      ignore_credits = 1'b0;
      next_slot = 0;
      presenting = 1'b0;
      sources = 0;
      accepted_bytes = 0;
      accepted_beats = 0;
      foreach (credits[i]) begin
        credits[i] = 0;
        slot_enabled[i] = 1'b1;
        pending[i] = new();
        sent[i] = new();
        sent_bytes[i] = 0;
      end
    endfunction

    // Queues a block on a slot; with_last ends it with s_axis_tlast. Returns the source index.
    function int add_block(input int slot, input byte_queue_t bytes, input bit with_last);
      stream_beat_t beat;
      cmp_beat_queue slot_queue;
      int beats;
      int index;
      slot_queue = pending[slot];
      beats = (bytes.size() + BEAT_BYTES - 1) / BEAT_BYTES;
      for (int b = 0; b < beats; b++) begin
        beat.data = '0;
        beat.keep = '0;
        for (int i = 0; i < BEAT_BYTES; i++) begin
          index = b * BEAT_BYTES + i;
          if (index < bytes.size()) begin
            beat.data[8 * i +: 8] = bytes[index];
            beat.keep[i] = 1'b1;
          end
        end
        beat.slot = 3'(slot);
        beat.last = with_last && (b == beats - 1);
        beat.source = sources;
        beat.source_size = bytes.size();
        beat.beat = b;
        slot_queue.beats.push_back(beat);
      end
      sources++;
      return sources - 1;
    endfunction

    function int queued_beats(input int slot);
      cmp_beat_queue slot_queue;
      slot_queue = pending[slot];
      return slot_queue.beats.size();
    endfunction

    function int total_queued();
      int total;
      total = 0;
      for (int i = 0; i < SLOTS; i++) begin
        total += queued_beats(i);
      end
      return total;
    endfunction

    function void rewind(input int slot);
      cmp_beat_queue done_beats;
      cmp_beat_queue slot_queue;
      done_beats = sent[slot];
      slot_queue = pending[slot];
      while (done_beats.beats.size() != 0) begin
        slot_queue.beats.push_front(done_beats.beats.pop_back());
      end
      sent_bytes[slot] = 0;
    endfunction

    // One clk edge with the values sampled at it. Returns 1 with the beat that was accepted.
    function bit clock(input bit tready, input logic [SLOTS-1:0] credit, output stream_beat_t accepted);
      bit taken;
      int slot;
      cmp_beat_queue slot_queue;
      taken = 1'b0;
      if (presenting && tready) begin
        slot_queue = pending[presenting_slot];
        accepted = slot_queue.beats.pop_front();
        accepted_bytes += $countones(accepted.keep);
        accepted_beats++;
        taken = 1'b1;

        // the core's block ends at tlast or at 4096 bytes
        slot_queue = sent[presenting_slot];
        slot_queue.beats.push_back(accepted);
        sent_bytes[presenting_slot] += $countones(accepted.keep);
        if (accepted.last || (sent_bytes[presenting_slot] >= BLOCK_BYTES)) begin
          slot_queue.beats.delete();
          sent_bytes[presenting_slot] = 0;
        end
      end
      presenting = 1'b0;

      // after a reset every slot starts again at a block boundary: the unfinished block is sent again
      if (!tready) begin
        for (int i = 0; i < SLOTS; i++) begin
          rewind(i);
        end
      end

      // credits are void while s_axis_tready is low
      for (int i = 0; i < SLOTS; i++) begin
        if (!tready) begin
          credits[i] = 0;
        end else if (credit[i]) begin
          credits[i]++;
        end
      end

      // next beat, round-robin over slots holding a credit and a beat
      if (!random.chance(idle_percent)) begin
        for (int k = 0; k < SLOTS; k++) begin
          slot = (next_slot + k) % SLOTS;
          slot_queue = pending[slot];
          if (slot_enabled[slot] && ((credits[slot] > 0) || (ignore_credits && tready))
              && (slot_queue.beats.size() > 0)) begin
            presenting = 1'b1;
            presenting_slot = slot;
            presented = slot_queue.beats[0];
            if (credits[slot] > 0) begin
              credits[slot]--;
            end
            next_slot = (slot + 1) % SLOTS;
            break;
          end
        end
      end
      return taken;
    endfunction
  endclass

  // OUTPUT STREAM

  localparam int READY_ALWAYS           = 0;
  localparam int READY_RANDOM           = 1;
  localparam int READY_STALLS           = 2;
  localparam int READY_DROP_AFTER_VALID = 3;
  localparam int READY_AFTER_VALID      = 4;

  // m_axis_tready patterns
  class cmp_receiver;
    int        mode;
    bit        ready;
    bit        valid_before;
    int        hold;
    cmp_random random;

    function new(cmp_random random_source);
      random = random_source;
      mode = READY_ALWAYS;
      ready = 1'b1;
      valid_before = 1'b0;
      hold = 0;
    endfunction

    function string mode_name();
      case (mode)
        READY_ALWAYS:           return "always ready";
        READY_RANDOM:           return "random ready";
        READY_STALLS:           return "long stalls";
        READY_DROP_AFTER_VALID: return "ready drops after valid rises";
        default:                return "ready only after valid";
      endcase
    endfunction

    // One clk edge; returns m_axis_tready for the next cycle
    function bit clock(input bit tvalid);
      case (mode)
        READY_ALWAYS: begin
          ready = 1'b1;
        end
        READY_RANDOM: begin
          ready = random.chance(50);
        end
        READY_STALLS: begin
          if (hold > 0) begin
            hold--;
          end else if (ready) begin
            ready = 1'b0;
            hold = random.range(30, 250);
          end else begin
            ready = 1'b1;
            hold = random.range(1, 24);
          end
        end
        READY_DROP_AFTER_VALID: begin
          if (tvalid && !valid_before) begin
            ready = 1'b0;
            hold = random.range(0, 5);
          end else if (hold > 0) begin
            hold--;
          end else begin
            ready = 1'b1;
          end
        end
        default: begin
          // high only in a cycle after one that showed valid
          ready = tvalid && random.chance(70);
        end
      endcase
      valid_before = tvalid;
      return ready;
    endfunction
  endclass

  // SCOREBOARD

  // A block as the core must cut it from a slot's accepted beats
  class cmp_block;
    int          slot;
    int          count;           // slot block count, mod 32
    int          serial;          // order of closing over the test
    byte_queue_t data;
    int          source;          // the sender's block, or -1 when this is only part of one
    bit          closed;
    bit          output_started;
    longint      first_cycle;
    longint      last_cycle;
    longint      bound_cycle;     // its first beat left the slot buffer, or -1
    longint      left_cycle;      // its latest beat left the slot buffer, or -1
    longint      output_first_cycle;
    longint      output_cycle;
    logic [7:0]  allowed[$];      // level fields the block may get
    int          compressed_size;
    byte_queue_t compressed;
    int          matched_level;   // level whose model output it equals, or -1
    logic [7:0]  matched_field;
    bit          finished;        // its last beat has been taken on m_axis
    cmp_block    same_tag;        // the slot's block before it with the same count, or null
  endclass

  // Beats in a slot buffer, in order, each with the block it belongs to
  class cmp_buffer_queue;
    cmp_block blocks[$];
    bit       first[$];           // the beat is its block's first
  endclass

  class cmp_scoreboard;
    string        test;
    cmp_reference reference;
    cmp_block     open[SLOTS];
    int           next_count[SLOTS];
    cmp_block     pending[$];
    cmp_block     finished[$];
    cmp_block     output_block[256];
    byte_queue_t  output_data[256];
    int           output_beats[256];
    bit           output_active[256];
    logic [7:0]   allowed_fields[$];
    int           errors;
    int           printed_errors;
    int           serials;
    longint       in_bytes;
    longint       out_bytes;
    int           blocks_matched[3];
    int           blocks_compared;
    cmp_block     last_with_tag[SLOTS][32];
    cmp_buffer_queue buffered[SLOTS];
    int           tag_checks;      // blocks whose binding was checked against an older block of their tag
    int           tag_waits;       // of these, blocks that arrived while that older block was still in flight
    int           overtaking;      // blocks that ended on m_axis before an older block of their slot

    function new(input string test_name, cmp_reference expected);
      test = test_name;
      reference = expected;
      errors = 0;
      printed_errors = 0;
      serials = 0;
      tag_checks = 0;
      tag_waits = 0;
      overtaking = 0;
      foreach (buffered[i]) begin
        buffered[i] = new();
      end
      reset_counts();
      flush();
    endfunction

    function void error(input string message);
      errors++;
      if (printed_errors < 40) begin
        $display("ERROR [%s] %s", test, message);
        printed_errors++;
      end
    endfunction

    function void reset_counts();
      in_bytes = 0;
      out_bytes = 0;
      blocks_compared = 0;
      foreach (blocks_matched[i]) begin
        blocks_matched[i] = 0;
      end
    endfunction

    // Everything in flight is lost in a core reset, and slot counts restart
    function void flush();
      cmp_buffer_queue queue;
      foreach (open[i]) begin
        open[i] = null;
        next_count[i] = 0;
        for (int c = 0; c < 32; c++) begin
          last_with_tag[i][c] = null;
        end
        queue = buffered[i];
        queue.blocks.delete();
        queue.first.delete();
      end
      pending.delete();
      for (int d = 0; d < 256; d++) begin
        output_block[d] = null;
        output_data[d].delete();
        output_beats[d] = 0;
        output_active[d] = 1'b0;
      end
    endfunction

    function int outstanding();
      int total;
      total = pending.size();
      for (int d = 0; d < 256; d++) begin
        total += output_active[d];
      end
      return total;
    endfunction

    function string block_name(cmp_block block);
      return $sformatf("slot %0d block %0d (count %0d, serial %0d)", block.slot,
                       block.serial, block.count, block.serial);
    endfunction

    // A beat accepted on s_axis
    function void input_beat(input stream_beat_t beat, input longint cycle);
      cmp_block block;
      cmp_buffer_queue queue;
      int slot;
      int kept;
      bit first;
      slot = int'(beat.slot);
      kept = $countones(beat.keep);
      first = (open[slot] == null);
      if (open[slot] == null) begin
        block = new();
        block.slot = slot;
        block.count = next_count[slot];
        block.finished = 1'b0;
        block.same_tag = last_with_tag[slot][block.count];
        last_with_tag[slot][block.count] = block;
        next_count[slot] = (next_count[slot] + 1) % 32;
        block.serial = serials;
        serials++;
        block.source = (beat.beat == 0) ? beat.source : -1;
        block.closed = 1'b0;
        block.output_started = 1'b0;
        block.first_cycle = cycle;
        block.bound_cycle = -1;
        block.left_cycle = -1;
        block.output_first_cycle = -1;
        block.allowed = allowed_fields;
        block.compressed_size = 0;
        block.matched_level = -1;
        block.matched_field = 8'h00;
        open[slot] = block;
        pending.push_back(block);
      end
      block = open[slot];
      queue = buffered[slot];
      queue.blocks.push_back(block);
      queue.first.push_back(first);
      if (beat.source != block.source) begin
        block.source = -1;
      end
      for (int i = 0; i < kept; i++) begin
        block.data.push_back(beat.data[8 * i +: 8]);
      end
      in_bytes += kept;
      if (beat.last || (block.data.size() >= BLOCK_BYTES)) begin
        if ((block.source >= 0) && (block.data.size() != beat.source_size)) begin
          block.source = -1;
        end
        block.closed = 1'b1;
        block.last_cycle = cycle;
        open[slot] = null;
      end
    endfunction

    // A credit pulse after the three of reset: the oldest beat of the slot has left its slot buffer.
    // A beat leaves only towards the engine its block is bound to, so its block was bound by now, and
    // the dispatcher binds no block while an older block of its slot and count has not left m_axis.
    function void beat_left(input int slot, input longint cycle);
      cmp_buffer_queue queue;
      cmp_block block;
      cmp_block older;
      bit first;
      queue = buffered[slot];
      if (queue.blocks.size() == 0) begin
        error($sformatf("cycle %0d: s_axis_credit[%0d] pulses with no beat of the slot accepted and not yet returned",
                        cycle, slot));
        return;
      end
      block = queue.blocks.pop_front();
      first = queue.first.pop_front();
      block.left_cycle = cycle;
      if (!first) begin
        return;
      end
      block.bound_cycle = cycle;
      older = block.same_tag;
      if (older == null) begin
        return;
      end
      tag_checks++;
      if (!older.finished) begin
        error($sformatf("cycle %0d: %s was bound to an engine (its first beat left the slot buffer) while %s, with the same m_axis_tdest 0x%02h, has not left m_axis%s",
                        cycle, block_name(block), block_name(older), 8'(32 * slot + block.count),
                        older.output_started ? " (its output has started)" : ""));
      end else if (older.output_cycle > block.first_cycle) begin
        tag_waits++;
      end
      // only the latest block of a tag is needed
      block.same_tag = null;
    endfunction

    // A beat taken on m_axis. Beats are joined into blocks by m_axis_tdest alone, because blocks of
    // one slot may end in any order: an engine's two lanes drain independently.
    function void output_beat(input logic [511:0] data, input logic [63:0] keep, input logic [7:0] dest,
                              input bit last, input longint cycle);
      int slot;
      int count;
      int kept;
      cmp_block block;
      slot = int'(dest[7:5]);
      count = int'(dest[4:0]);
      kept = $countones(keep);
      if ((keep == 0) || ((keep & (keep + 64'd1)) != 0)) begin
        error($sformatf("cycle %0d: m_axis_tkeep 0x%016h is not contiguous from bit 0 (tdest 0x%02h)",
                        cycle, keep, dest));
      end
      if (!last && (keep != '1)) begin
        error($sformatf("cycle %0d: m_axis_tkeep 0x%016h not all ones on a beat without m_axis_tlast (tdest 0x%02h)",
                        cycle, keep, dest));
      end
      if (slot >= SLOTS) begin
        error($sformatf("cycle %0d: m_axis_tdest 0x%02h names slot %0d", cycle, dest, slot));
      end
      if (!output_active[dest]) begin
        block = null;
        foreach (pending[i]) begin
          if ((pending[i].slot == slot) && (pending[i].count == count) && !pending[i].output_started) begin
            block = pending[i];
            break;
          end
        end
        if (block == null) begin
          error($sformatf("cycle %0d: output beat with tdest 0x%02h (slot %0d count %0d) that no input block waits for",
                          cycle, dest, slot, count));
        end else begin
          block.output_started = 1'b1;
          block.output_first_cycle = cycle;
        end
        output_block[dest] = block;
        output_active[dest] = 1'b1;
        output_beats[dest] = 0;
        output_data[dest].delete();
      end
      for (int i = 0; i < kept; i++) begin
        output_data[dest].push_back(data[8 * i +: 8]);
      end
      output_beats[dest]++;
      out_bytes += kept;
      if (last) begin
        finish_block(dest, cycle);
      end
    endfunction

    function void finish_block(input logic [7:0] dest, input longint cycle);
      cmp_block    block;
      byte_queue_t decoded;
      byte_queue_t expected;
      string       fault;
      string       fields;
      int          window;
      int          difference;
      bit          known;
      block = output_block[dest];
      output_active[dest] = 1'b0;
      output_block[dest] = null;
      if (block == null) begin
        return;
      end
      foreach (pending[i]) begin
        if (pending[i] == block) begin
          pending.delete(i);
          break;
        end
      end
      block.output_cycle = cycle;
      block.finished = 1'b1;
      foreach (pending[i]) begin
        if ((pending[i].slot == block.slot) && (pending[i].serial < block.serial)) begin
          overtaking++;
          break;
        end
      end
      block.compressed_size = output_data[dest].size();
      block.compressed = output_data[dest];
      if (!block.closed) begin
        error($sformatf("cycle %0d: %s ends on m_axis (%0d beats) before its input has ended (%0d bytes so far)",
                        cycle, block_name(block), output_beats[dest], block.data.size()));
      end

      // the largest window among the levels it may have
      window = 0;
      foreach (block.allowed[i]) begin
        if (level_window_bytes(block.allowed[i]) > window) begin
          window = level_window_bytes(block.allowed[i]);
        end
      end
      fault = lz4_decode(output_data[dest], window, decoded);
      if (fault != "") begin
        error($sformatf("cycle %0d: %s, %0d bytes in %0d beats: the output is not a valid LZ4 block: %s",
                        cycle, block_name(block), output_data[dest].size(), output_beats[dest], fault));
      end else begin
        difference = first_difference(decoded, block.data);
        if (difference >= 0) begin
          error($sformatf("cycle %0d: %s decompresses to %0d bytes against %0d sent; first difference at byte %0d (beat %0d)",
                          cycle, block_name(block), decoded.size(), block.data.size(), difference,
                          difference / BEAT_BYTES));
        end
      end

      // against the model, wherever a vector set holds this block at a level it may have
      // a mismatch counts only when every level it may have is known
      known = (block.allowed.size() != 0);
      fields = "";
      foreach (block.allowed[i]) begin
        if (!reference.lookup(block.data, block.allowed[i], expected)) begin
          known = 1'b0;
        end else begin
          fields = {fields, $sformatf(" 0x%02h", block.allowed[i])};
          if ((block.matched_level < 0) && (first_difference(expected, output_data[dest]) < 0)) begin
            block.matched_level = (block.allowed[i][1:0] == 2'd3) ? LEVEL_DEEP : int'(block.allowed[i][1:0]);
            block.matched_field = block.allowed[i];
          end
        end
      end
      if (block.matched_level >= 0) begin
        blocks_compared++;
        blocks_matched[block.matched_level]++;
      end else if (known) begin
        blocks_compared++;
        error($sformatf("cycle %0d: %s compressed to %0d bytes, unlike the model at level field%s",
                        cycle, block_name(block), output_data[dest].size(), fields));
      end
      finished.push_back(block);
    endfunction

    // Blocks that started since a cycle may also have this level field
    function void widen(input logic [7:0] field, input longint since);
      bit present;
      foreach (pending[i]) begin
        if (pending[i].first_cycle >= since) begin
          present = 1'b0;
          foreach (pending[i].allowed[k]) begin
            if (pending[i].allowed[k] == field) begin
              present = 1'b1;
            end
          end
          if (!present) begin
            pending[i].allowed.push_back(field);
          end
        end
      end
    endfunction

    // The block cut from the sender's block `source`, or null
    function cmp_block find_source(input int source);
      foreach (finished[i]) begin
        if (finished[i].source == source) begin
          return finished[i];
        end
      end
      foreach (pending[i]) begin
        if (pending[i].source == source) begin
          return pending[i];
        end
      end
      return null;
    endfunction

    function void report_outstanding();
      foreach (pending[i]) begin
        error($sformatf("%s (%0d bytes, %s) never left on m_axis%s", block_name(pending[i]),
                        pending[i].data.size(), pending[i].closed ? "ended" : "still open",
                        pending[i].output_started ? ", only part of it did" : ""));
      end
      for (int d = 0; d < 256; d++) begin
        if (output_active[d] && (output_block[d] == null)) begin
          error($sformatf("output for tdest 0x%02h has %0d beats and no m_axis_tlast", d, output_beats[d]));
        end
      end
    endfunction
  endclass

  // AHB-LITE MASTER

  class cmp_ahb_op;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit          select;         // 0: a transfer to another slave on the bus
    bit          idle_transfer;  // an IDLE cycle with hsel high
    int          other_waits;    // wait states that the other slave inserts
    bit          done;
    logic        response;
    int          waits;          // wait states seen in its data phase
    longint      address_cycle;  // hclk edge that took its address phase

    function new(input bit is_write, input logic [11:0] where, input logic [2:0] width,
                 input logic [31:0] value);
      write = is_write;
      address = where;
      size = width;
      write_data = value;
      read_data = '0;
      select = 1'b1;
      idle_transfer = 1'b0;
      other_waits = 0;
      done = 1'b0;
      response = 1'b0;
      waits = 0;
      address_cycle = -1;
    endfunction
  endclass

  // Single transfers, pipelined back to back when several are queued
  class cmp_ahb_master;
    cmp_ahb_op   queue[$];
    cmp_ahb_op   address_op;
    cmp_ahb_op   data_op;
    int          waits_left;
    cmp_random   random;
    bit          hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    bit          hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    bit          other_phase;     // the data phase belongs to another slave
    bit          other_ready;

    function new(cmp_random random_source);
      random = random_source;
      address_op = null;
      data_op = null;
      waits_left = 0;
      drive();
    endfunction

    function bit busy();
      return (queue.size() != 0) || (address_op != null) || (data_op != null);
    endfunction

    function void drive();
      if (address_op != null) begin
        hsel = address_op.select;
        haddr = address_op.address;
        htrans = address_op.idle_transfer ? 2'b00 : 2'b10;
        hwrite = address_op.write;
        hsize = address_op.size;
      end else begin
        hsel = 1'b0;
        haddr = 12'(random.next());
        htrans = 2'b00;
        hwrite = random.chance(50);
        hsize = 3'd2;
      end
      hwdata = random.next();
      other_phase = 1'b0;
      if (data_op != null) begin
        if (data_op.write) begin
          hwdata = data_op.write_data;
        end
        other_phase = !data_op.select;
      end
      other_ready = (waits_left == 0);
    endfunction

    // Presents the next transfer at once, in the cycle in which the reset ends, so that its
    // address phase is taken on the first hclk edge with the reset released
    function void start_at_release();
      if ((address_op == null) && (queue.size() != 0)) begin
        address_op = queue.pop_front();
      end
      drive();
    endfunction

    // One hclk edge: reset_n and hready as sampled at it
    function void clock(input bit reset_n, input bit hready, input logic [31:0] hrdata, input logic hresp,
                        input longint cycle);
      if (!reset_n) begin
        address_op = null;
        data_op = null;
        waits_left = 0;
      end else if (hready) begin
        if (data_op != null) begin
          data_op.read_data = hrdata;
          data_op.response = hresp;
          data_op.done = 1'b1;
          data_op = null;
        end
        if (address_op != null) begin
          address_op.address_cycle = cycle;
          data_op = address_op;
          address_op = null;
          waits_left = data_op.select ? 0 : data_op.other_waits;
        end
        if (queue.size() != 0) begin
          address_op = queue.pop_front();
        end
      end else begin
        if (data_op != null) begin
          data_op.waits++;
        end
        if (waits_left > 0) begin
          waits_left--;
        end
      end
      drive();
    endfunction
  endclass

endpackage
