`timescale 1ns/1ps

// Self-checking testbench of one compression engine against the generated vector sets.
module lz4_engine_tb;
  import lz4_tb_pkg::*;

  localparam int BLOCK_CYCLES_LIMIT = 528;
  localparam int DEEP_BOUNDARY = 20;         // cycles a deep block may take beyond two a word
  localparam int SEQUENCE_QUEUE = 32;        // entries of each lane's sequence queue
  localparam int DRAIN_LIMIT = 36;           // sequences behind one literal run that leave the input running
  localparam int CLEAR_CYCLES = 128;
  localparam int LINK_FIFO_WORDS = 4;
  localparam int STALL_LIMIT = 20000;        // cycles without any progress
  localparam int MESSAGE_LIMIT = 20;
  localparam int PAUSE_CYCLES = 40;          // between single words of the pause set
  localparam int STOP_CYCLES = 200;          // input stop of the read-ahead set

  // CLOCK

  real  period_ns;
  logic clk;

  initial begin
    period_ns = 0.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DEVICE UNDER TEST

  logic        rst_n;
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_last;
  logic [7:0]  in_level;
  logic        in_ready;
  logic [1:0]   out_valid;                  // lane L in bits L, 64L+63:64L and 8L+7:8L
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic [1:0]   out_last;
  logic [1:0]   out_ready;
  logic        done_valid;
  logic [12:0] done_size;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lz4_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_last    (in_last),
    .in_level   (in_level),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .done_valid (done_valid),
    .done_size  (done_size),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RESULTS

  string test_name;
  int    errors;
  longint cycle;                             // the cycle that the current clock edge ends

  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR test=%s cycle=%0d: %s", test_name, cycle, message);
    end
  endfunction

  // Ends the run; the last line decides the verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS

  // A generator of its own keeps every run the same in every simulator
  logic [31:0] random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // BLOCKS OF THE RUN

  // Every block handed to the sender gets the next number; a block that a
  // reset cuts off is abandoned and expects nothing.
  typedef struct {
    string       label;                      // set and index
    logic [7:0]  level;
    int          in_size;
    byte_queue_t data;
    bit          has_expected;               // the model's output is known
    byte_queue_t expected;
    longint      first_cycle;                // its first word taken
    longint      last_cycle;                 // its last word taken
    longint      done_cycle;
    int          ready_low;                  // cycles with in_ready low while its words are sent
    int          done_size;
    bit          done_seen;
    bit          output_seen;
    int          output_size;
    int          lane;                       // block count since the last reset, modulo 2
    longint      output_last_cycle;          // its out_last word left the engine
    int          early_words;                // words taken while its lane still sent the block before
    longint      queued_cycle;               // handed to the sender
    bit          timed;                      // queued with sender and receivers running free
    bit          after_reset;                // first block since the last reset
    longint      word_cycles[$];             // cycle in which each input word was taken
    longint      output_word_cycles[$];      // cycle in which each output word left the engine
  } run_block_t;

  vector_set  cases;
  run_block_t run_blocks[$];
  bit         timing_record;                 // the port timing run is on
  word_queue_t timing_events;                // {kind, value, cycle after the reset}
  int         next_done_block;               // block that the next done_valid reports
  int         lane_search[2];                // no block of the lane before this one is still to come out
  int         outputs_finished;              // blocks after the last reset whose output has ended
  int         lasts_sent[2];                 // out_last words of each lane since the last reset
  int         first_live_block;              // first block after the last reset

  // SENDER

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [7:0]  level;
    int          block;
    int          word;
  } send_word_t;

  send_word_t send_queue[$];
  int         gap_percent;                   // chance of an idle cycle on in_valid
  int         long_gap_percent;              // chance of a long idle stretch
  int         gap_remaining;
  int         burst_words;                   // words of a block between pauses, 0 for none
  int         pause_cycles;
  int         burst_count;
  int         stop_block;                    // the sender waits before this block's word stop_word
  int         stop_word;
  bit         garbage_in_reset;              // present words while rst_n is low
  int         sent_block;                    // block of the word presented
  int         open_block;                    // block whose last word is still to be sent
  int         sent_word;
  longint     words_taken;

  function automatic void queue_block(input string label, input byte_queue_t data, input logic [7:0] level,
                                      input bit has_expected, input byte_queue_t expected);
    run_block_t block;
    send_word_t word;
    int         words;
    block.label = label;
    block.level = level;
    block.in_size = data.size();
    block.data = data;
    block.has_expected = has_expected;
    block.expected = expected;
    block.first_cycle = -1;
    block.last_cycle = -1;
    block.done_cycle = -1;
    block.ready_low = 0;
    block.done_size = 0;
    block.done_seen = 0;
    block.output_seen = 0;
    block.output_size = 0;
    block.lane = (run_blocks.size() - first_live_block) % 2;
    block.output_last_cycle = -1;
    block.early_words = 0;
    block.queued_cycle = cycle;
    block.timed = running_free();
    block.after_reset = (run_blocks.size() == first_live_block);
    words = (data.size() + 7) / 8;
    for (int i = 0; i < words; i++) begin
      word.data = '0;
      word.keep = '0;
      for (int j = 0; j < 8; j++) begin
        if (8 * i + j < data.size()) begin
          word.data[8 * j +: 8] = data[8 * i + j];
          word.keep[j] = 1'b1;
        end
      end
      word.last = (i == words - 1);
      // the engine reads the level on the first word only
      word.level = (i == 0) ? level : (~level ^ 8'(i));
      word.block = run_blocks.size();
      word.word = i;
      send_queue.push_back(word);
    end
    run_blocks.push_back(block);
  endfunction

  function automatic void queue_case(input int index);
    queue_block($sformatf("%s %0d", cases.name, index), cases.input_bytes(index), cases.blocks[index].level,
                1, cases.expected_bytes(index));
  endfunction

  // RECEIVERS

  // Each output lane has a receiver FIFO and a consumer of its own, drawn independently.
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    longint      arrival;
  } receive_word_t;

  receive_word_t receive_fifo[2][$];
  int            consume_percent;            // chance that a consumer takes a word
  int            stall_percent;              // chance of a long consumer stall
  int            stall_length;
  int            stall_remaining[2];
  int            hold_percent;               // chance of keeping out_ready low with room
  bit            lane_stopped[2];            // out_ready held low
  byte_queue_t   output_bytes[2];
  longint        output_cycles[2][$];        // arrival of each output word of the lane's block
  longint        output_words;

  // Block time is judged only on blocks sent and drained without pauses or stops
  function automatic bit running_free();
    return (gap_percent == 0) && (long_gap_percent == 0) && (burst_words == 0) && (stop_block < 0)
           && (consume_percent == 100) && (stall_percent == 0) && (hold_percent == 0)
           && !lane_stopped[0] && !lane_stopped[1];
  endfunction

  function automatic string hex_byte(input byte_queue_t bytes, input int index);
    if (index < bytes.size()) begin
      return $sformatf("0x%02h", bytes[index]);
    end
    return "none";
  endfunction

  function automatic void check_block_output(input int number, input int lane);
    run_block_t  block;
    byte_queue_t decoded;
    byte_queue_t expected;
    string       message;
    int          difference;
    int          window;
    block = run_blocks[number];
    window = level_window_bytes(block.level);

    // the bench's own decoder against the block's input
    message = lz4_decode(output_bytes[lane], window, decoded);
    if (message != "") begin
      fail($sformatf("block %0d (%s): output is not a valid LZ4 block: %s", number, block.label, message));
    end else begin
      difference = first_difference(decoded, block.data);
      if (difference >= 0) begin
        fail($sformatf("block %0d (%s): decoded output differs from the input at byte %0d (decoded %s, input %s, %0d of %0d bytes)",
                       number, block.label, difference, hex_byte(decoded, difference), hex_byte(block.data, difference),
                       decoded.size(), block.data.size()));
      end
    end

    // byte for byte against the model
    if (block.has_expected) begin
      expected = block.expected;
      difference = first_difference(output_bytes[lane], expected);
      if (difference >= 0) begin
        fail($sformatf("block %0d (%s, %s, window %0d, %0d bytes): output differs from the model at byte %0d, word arriving at cycle %0d (got %s, expected %s; size %0d, expected %0d)",
                       number, block.label, level_name(block.level), window, block.in_size, difference,
                       (difference / 8 < output_cycles[lane].size()) ? output_cycles[lane][difference / 8] : output_cycles[lane][$],
                       hex_byte(output_bytes[lane], difference), hex_byte(expected, difference),
                       output_bytes[lane].size(), expected.size()));
      end
    end
    if (block.done_seen && (block.done_size != output_bytes[lane].size())) begin
      fail($sformatf("block %0d: done_size %0d but %0d bytes left on out_*", number, block.done_size, output_bytes[lane].size()));
    end
    run_blocks[number].output_size = output_bytes[lane].size();
  endfunction

  // The next block of a lane whose output has not ended, or -1
  function automatic int lane_next_block(input int lane);
    for (int i = lane_search[lane]; i < run_blocks.size(); i++) begin
      if ((run_blocks[i].lane == lane) && !run_blocks[i].output_seen) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void end_block_output(input int number, input int lane);
    run_blocks[number].output_word_cycles = output_cycles[lane];
    output_bytes[lane].delete();
    output_cycles[lane].delete();
    run_blocks[number].output_seen = 1;
    lane_search[lane] = number + 1;
    outputs_finished++;
  endfunction

  function automatic void take_output_word(input int lane, input receive_word_t word);
    int count;
    int number;
    number = lane_next_block(lane);
    if (number < 0) begin
      fail($sformatf("lane %0d: output word 0x%016h with no block of the lane outstanding", lane, word.data));
      return;
    end
    if (word.last) begin
      count = 0;
      while ((count < 8) && word.keep[count]) begin
        count++;
      end
      if ((count == 0) || (word.keep != 8'((1 << count) - 1))) begin
        fail($sformatf("block %0d: last output word has out_keep 0x%02h", number, word.keep));
      end
    end else if (word.keep != 8'hff) begin
      fail($sformatf("block %0d: output word %0d before the last has out_keep 0x%02h",
                     number, output_cycles[lane].size(), word.keep));
    end
    for (int j = 0; j < 8; j++) begin
      if (word.keep[j]) begin
        output_bytes[lane].push_back(word.data[8 * j +: 8]);
      end
    end
    output_cycles[lane].push_back(word.arrival);
    output_words++;
    if (output_bytes[lane].size() > 4200) begin
      fail($sformatf("block %0d: output runs past 4200 bytes without out_last on lane %0d", number, lane));
      end_block_output(number, lane);
    end else if (word.last) begin
      check_block_output(number, lane);
      run_blocks[number].output_last_cycle = word.arrival;
      end_block_output(number, lane);
    end
  endfunction

  // LINK MODEL

  // Every TB output changes on the clock edge, as a flop of the top would.
  logic   in_ready_copy;                     // registered copy of in_ready
  bit     reset_acted;                       // a clock edge has seen rst_n low
  logic   rst_n_last;                        // rst_n in the cycle before
  longint release_cycle;                     // first cycle with rst_n high after a reset
  longint trace_first;                       // cycles whose link signals are printed
  longint trace_last;
  longint last_progress;

  function automatic logic [63:0] filler(input longint value);
    return {32'(value * 32'h9e3779b9), 32'(value ^ 32'h5bd1e995)};
  endfunction

  function automatic void record_timing(input logic [7:0] kind, input logic [23:0] value);
    if (timing_record) begin
      timing_events.push_back({kind, value, 32'(cycle - release_cycle)});
    end
  endfunction

  always @(posedge clk) begin
    receive_word_t word;
    send_word_t    next;
    int            free;
    bit            send;

    if ((cycle >= trace_first) && (cycle <= trace_last)) begin
      $display("cycle %0d: rst_n %b in_ready %b in_valid %b in_last %b out_ready %b out_valid %b out_last %b done_valid %b done_size %0d",
               cycle, rst_n, in_ready, in_valid, in_last, out_ready, out_valid, out_last, done_valid, done_size);
    end

    // reset rules
    if (reset_acted && (rst_n_last === 1'b0)) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready is not low while in reset");
      end
      if (out_valid !== 2'b00) begin
        fail("out_valid is not low while in reset");
      end
      if (done_valid !== 1'b0) begin
        fail("done_valid is not low while in reset");
      end
    end
    if (reset_acted && (rst_n === 1'b1) && (rst_n_last === 1'b0)) begin
      release_cycle = cycle;
    end
    if (reset_acted && (rst_n === 1'b1) && (cycle < release_cycle + CLEAR_CYCLES) && (in_ready !== 1'b0)) begin
      fail($sformatf("in_ready is high %0d cycles after reset, during the dictionary clear", cycle - release_cycle));
    end
    if (reset_acted && (rst_n_last === 1'b1) && ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(done_valid))) begin
      fail("in_ready, out_valid or done_valid is unknown after reset");
    end

    if ((open_block >= 0) && (in_ready !== 1'b1)) begin
      run_blocks[open_block].ready_low++;
    end

    // input words taken in this cycle
    if ((in_valid === 1'b1) && (rst_n === 1'b1) && (sent_block >= 0)) begin
      words_taken++;
      last_progress = cycle;
      run_blocks[sent_block].word_cycles.push_back(cycle);
      record_timing(8'h01, 24'(sent_word));
      if (sent_word == 0) begin
        run_blocks[sent_block].first_cycle = cycle;
      end
      if ((sent_block - 2 >= first_live_block)
          && (lasts_sent[run_blocks[sent_block].lane] < (sent_block - first_live_block) / 2)) begin
        run_blocks[sent_block].early_words++;
      end
      if (in_last) begin
        run_blocks[sent_block].last_cycle = cycle;
      end
    end

    // completion reports
    // Outputs are judged only once a reset has acted, since a start from random flop states may
    // show any value before it
    if (reset_acted && (done_valid === 1'b1) && (rst_n_last === 1'b1)) begin
      last_progress = cycle;
      record_timing(8'h20, 24'(done_size));
      if ((next_done_block >= run_blocks.size()) || (run_blocks[next_done_block].last_cycle < 0)) begin
        fail("done_valid before the last word of its block was taken");
      end else begin
        run_blocks[next_done_block].done_seen = 1;
        run_blocks[next_done_block].done_cycle = cycle;
        run_blocks[next_done_block].done_size = int'(done_size);
        if (run_blocks[next_done_block].has_expected
            && (int'(done_size) != run_blocks[next_done_block].expected.size())) begin
          fail($sformatf("block %0d (%s): done_size %0d, the model gives %0d", next_done_block,
                         run_blocks[next_done_block].label, done_size, run_blocks[next_done_block].expected.size()));
        end
        if (run_blocks[next_done_block].output_seen && (run_blocks[next_done_block].output_size != int'(done_size))) begin
          fail($sformatf("block %0d: done_size %0d but %0d bytes left on out_*", next_done_block, done_size,
                         run_blocks[next_done_block].output_size));
        end
        next_done_block++;
      end
    end

    // consumers behind the receiver FIFOs, oldest word first
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n !== 1'b1) begin
        receive_fifo[lane].delete();
      end else if (stall_remaining[lane] > 0) begin
        stall_remaining[lane]--;
      end else if (chance(stall_percent)) begin
        stall_remaining[lane] = random_range(1, stall_length);
      end else if ((receive_fifo[lane].size() != 0) && chance(consume_percent)) begin
        take_output_word(lane, receive_fifo[lane].pop_front());
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      // out_ready from a flop, high only with three entries free after the
      // word that leaves and the word that arrives in this cycle
      free = LINK_FIFO_WORDS - receive_fifo[lane].size() - ((out_valid[lane] === 1'b1) ? 1 : 0);
      out_ready[lane] <= (rst_n === 1'b1) && (free >= 3) && !chance(hold_percent) && !lane_stopped[lane];

      // output word arriving in this cycle
      if (reset_acted && (rst_n === 1'b1) && (out_valid[lane] === 1'b1)) begin
        last_progress = cycle;
        record_timing(8'(8'h10 + lane), {15'd0, out_last[lane], out_keep[8 * lane +: 8]});
        // bytes past out_keep carry no data and may be unknown
        if ($isunknown({out_keep[8 * lane +: 8], out_last[lane]})) begin
          fail($sformatf("lane %0d: out_keep %b or out_last %b is unknown with out_valid", lane,
                         out_keep[8 * lane +: 8], out_last[lane]));
        end else begin
          for (int j = 0; j < 8; j++) begin
            if (out_keep[8 * lane + j] && $isunknown(out_data[64 * lane + 8 * j +: 8])) begin
              fail($sformatf("lane %0d: byte %0d of out_data is unknown with out_keep 0x%02h", lane, j,
                             out_keep[8 * lane +: 8]));
              break;
            end
          end
        end
        if (receive_fifo[lane].size() >= LINK_FIFO_WORDS) begin
          fail($sformatf("lane %0d: output word arrived while the receiver FIFO was full", lane));
        end else begin
          word.data = out_data[64 * lane +: 64];
          word.keep = out_keep[8 * lane +: 8];
          word.last = out_last[lane];
          word.arrival = cycle;
          receive_fifo[lane].push_back(word);
          if (out_last[lane] === 1'b1) begin
            lasts_sent[lane]++;
          end
        end
      end
    end

    // sender: the output register takes a word at an edge where the
    // registered copy of in_ready is high, so a word follows in_ready by two cycles
    send = 0;
    if (rst_n !== 1'b1) begin
      send_queue.delete();
    end else if (gap_remaining > 0) begin
      gap_remaining--;
    end else if (chance(long_gap_percent)) begin
      gap_remaining = random_range(1, 40);
    end else if ((in_ready_copy === 1'b1) && (send_queue.size() != 0) && !chance(gap_percent)) begin
      send = 1;
    end
    if (send && (send_queue[0].block == stop_block) && (send_queue[0].word == stop_word)) begin
      send = 0;
      stop_block = -1;
      gap_remaining = STOP_CYCLES;
    end

    // bursts count from each block's first word
    if (send && (burst_words > 0)) begin
      if (send_queue[0].word == 0) begin
        burst_count = 0;
      end
      burst_count++;
      if (burst_count == burst_words) begin
        burst_count = 0;
        gap_remaining = pause_cycles;
      end
    end
    in_ready_copy <= (rst_n === 1'b1) && (in_ready === 1'b1);
    if (send) begin
      next = send_queue.pop_front();
      in_valid <= 1'b1;
      in_data <= next.data;
      in_keep <= next.keep;
      in_last <= next.last;
      in_level <= next.level;
      sent_block <= next.block;
      open_block <= next.last ? -1 : next.block;
      sent_word <= next.word;
    end else if (garbage_in_reset && (rst_n !== 1'b1)) begin
      // words presented during reset must be dropped by the engine
      in_valid <= 1'b1;
      in_data <= filler(cycle);
      in_keep <= 8'h0f;
      in_last <= cycle[0];
      in_level <= 8'h15;
      sent_block <= -1;
      sent_word <= 0;
    end else begin
      in_valid <= 1'b0;
      in_data <= filler(cycle);
      in_keep <= 8'(cycle);
      in_last <= cycle[1];
      in_level <= 8'(cycle >> 2);
      sent_block <= -1;
      sent_word <= 0;
    end

    if (rst_n === 1'b0) begin
      reset_acted = 1;
    end
    rst_n_last = rst_n;
    cycle++;
  end

  // TEST CONTROL

  // The test process acts between clock edges, so the link model never races it
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_engine(input int cycles);
    send_queue.delete();
    open_block = -1;
    gap_remaining = 0;
    @(negedge clk);
    rst_n = 1'b0;
    garbage_in_reset = 1;
    wait_cycles(cycles - 1);
    garbage_in_reset = 0;
    wait_cycles(1);
    rst_n = 1'b1;
    // what was in flight is abandoned
    for (int lane = 0; lane < 2; lane++) begin
      output_bytes[lane].delete();
      output_cycles[lane].delete();
      lane_search[lane] = run_blocks.size();
    end
    first_live_block = run_blocks.size();
    next_done_block = run_blocks.size();
    outputs_finished = 0;
    lasts_sent = '{0, 0};
  endtask

  function automatic bit all_blocks_finished();
    return (next_done_block == run_blocks.size()) && (outputs_finished == run_blocks.size() - first_live_block)
           && (send_queue.size() == 0);
  endfunction

  // Waits for every block to finish, with a watchdog on progress
  task automatic wait_finished(input longint limit);
    longint start;
    start = cycle;
    last_progress = cycle;
    while (!all_blocks_finished()) begin
      @(negedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d cycles (blocks %0d, done reported %0d, output finished %0d, words queued %0d, receiver FIFOs %0d and %0d)",
                       STALL_LIMIT, run_blocks.size() - first_live_block, next_done_block - first_live_block,
                       outputs_finished, send_queue.size(), receive_fifo[0].size(), receive_fifo[1].size()));
        finish_run();
      end
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: blocks not finished within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // Idle outputs after the last block
  task automatic check_quiet(input int cycles);
    int done_before;
    longint words_before;
    done_before = next_done_block;
    words_before = output_words;
    wait_cycles(cycles);
    if ((next_done_block != done_before) || (output_words != words_before)) begin
      fail("output or done_valid after every block had finished");
    end
  endtask

  // Cycles per block: from its first word to its done_valid and to the next block's first word. The
  // next block counts only when it was already queued as this block started, not when the test
  // queued it later.
  function automatic int block_cycles(input int number);
    longint span;
    span = run_blocks[number].done_cycle - run_blocks[number].first_cycle;
    if ((number + 1 < run_blocks.size()) && (run_blocks[number + 1].first_cycle >= 0)
        && (run_blocks[number + 1].queued_cycle <= run_blocks[number].first_cycle)) begin
      if (run_blocks[number + 1].first_cycle - run_blocks[number].first_cycle > span) begin
        span = run_blocks[number + 1].first_cycle - run_blocks[number].first_cycle;
      end
    end
    return int'(span);
  endfunction

  // Every fast or normal 4 KB block that was sent and drained freely and finished
  function automatic bit block_timed(input int number);
    return run_blocks[number].timed && run_blocks[number].done_seen && !level_is_deep(run_blocks[number].level)
           && (run_blocks[number].in_size == 4096);
  endfunction

  function automatic void print_block_cycles();
    for (int i = first_live_block; i < run_blocks.size(); i++) begin
      if (!level_is_deep(run_blocks[i].level)) begin
        $display("block %0d %s %0d bytes: done after %0d cycles, next block after %0d, in_ready low for %0d, %0d bytes out",
                 i, level_name(run_blocks[i].level), run_blocks[i].in_size,
                 run_blocks[i].done_cycle - run_blocks[i].first_cycle,
                 (i + 1 < run_blocks.size()) ? run_blocks[i + 1].first_cycle - run_blocks[i].first_cycle : 0,
                 run_blocks[i].ready_low, run_blocks[i].output_size);
      end
    end
  endfunction

  // The largest block time of the run, or -1 when it has no such block. A block over the limit is
  // listed but does not fail the run, so that the functional checks and the mutant runs stand. The
  // sign-off goal on the largest figure over all runs judges it.
  function automatic int largest_block_cycles();
    int largest;
    int span;
    largest = -1;
    foreach (run_blocks[i]) begin
      if (!block_timed(i)) begin
        continue;
      end
      span = block_cycles(i);
      if (span > BLOCK_CYCLES_LIMIT) begin
        $display("OVER block %0d (%s, %s, %0d bytes) took %0d cycles, the limit is %0d",
                 i, run_blocks[i].label, level_name(run_blocks[i].level), run_blocks[i].in_size, span,
                 BLOCK_CYCLES_LIMIT);
      end
      if (span > largest) begin
        largest = span;
      end
    end
    return largest;
  endfunction

  // The most sequences of an LZ4 block that close while one of its literal runs leaves: input and
  // output both move 8 bytes a cycle, so they are the matches that end within as many bytes after
  // the run's own match as the run, its token and its length bytes take to leave.
  function automatic int drain_sequences(input byte_queue_t block);
    int position;
    int token;
    int count;
    int extra;
    int length;
    int written;
    int runs[$];
    int ends[$];
    int most;
    position = 0;
    written = 0;
    while (position < block.size()) begin
      token = int'(block[position]);
      position++;
      count = token >> 4;
      if (count == 15) begin
        do begin
          extra = int'(block[position]);
          position++;
          count += extra;
        end while ((extra == 255) && (position < block.size()));
      end
      position += count;
      written += count;
      if (position >= block.size()) begin
        break;
      end
      position += 2;
      length = (token & 15) + 4;
      if ((token & 15) == 15) begin
        do begin
          extra = int'(block[position]);
          position++;
          length += extra;
        end while ((extra == 255) && (position < block.size()));
      end
      written += length;
      runs.push_back(count);
      ends.push_back(written);
    end
    most = 0;
    foreach (runs[k]) begin
      int leaving;
      int closing;
      leaving = runs[k] + 1 + ((runs[k] >= 15) ? (runs[k] - 15) / 255 + 1 : 0);
      closing = 0;
      for (int j = k + 1; j < ends.size(); j++) begin
        if (ends[j] <= ends[k] + leaving) begin
          closing++;
        end
      end
      if (closing > most) begin
        most = closing;
      end
    end
    return most;
  endfunction

  // The block starts on an idle engine, or behind a 4 KB block at the fast or normal level, whose
  // 512th word closes in_ready before the next block's words. Behind a shorter or a deep block the
  // words in flight as in_ready falls wait through the sweep, and the block's time counts from them.
  function automatic bit starts_clean(input int number);
    if (run_blocks[number].after_reset) begin
      return 1;
    end
    if ((run_blocks[number - 1].done_cycle >= 0)
        && (run_blocks[number].queued_cycle > run_blocks[number - 1].done_cycle)) begin
      return 1;
    end
    return !level_is_deep(run_blocks[number - 1].level) && (run_blocks[number - 1].in_size == 4096);
  endfunction

  // A 4 KB block at the fast and normal levels takes at most 528 cycles when it starts clean, its
  // lane has sent the lane's previous block as it starts, and no more sequences close while one of
  // its own literal runs leaves than its lane's queue holds. The block before it leaves on the other
  // lane.
  function automatic void check_rate();
    int closing;
    foreach (run_blocks[i]) begin
      if (!block_timed(i) || !starts_clean(i) || (run_blocks[i].early_words != 0)) begin
        continue;
      end
      closing = run_blocks[i].has_expected ? drain_sequences(run_blocks[i].expected) : SEQUENCE_QUEUE + 1;
      if ((closing <= SEQUENCE_QUEUE) && (block_cycles(i) > BLOCK_CYCLES_LIMIT)) begin
        fail($sformatf("block %0d (%s, %0d bytes) took %0d cycles with at most %0d sequences closing while a literal run leaves, the limit is %0d",
                       i, level_name(run_blocks[i].level), run_blocks[i].in_size, block_cycles(i), closing,
                       BLOCK_CYCLES_LIMIT));
      end
    end
  endfunction

  // A block's words may be taken before its lane has sent the lane's previous block only while they
  // were in flight when in_ready fell.
  function automatic void check_lane_order();
    for (int i = first_live_block; i < run_blocks.size(); i++) begin
      if (run_blocks[i].early_words > LINK_FIFO_WORDS - 1) begin
        fail($sformatf("block %0d: %0d words taken while lane %0d still sent block %0d", i, run_blocks[i].early_words,
                       run_blocks[i].lane, i - 2));
      end
    end
  endfunction

  function automatic void load_cases(input string set_name);
    string directory;
    string message;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    cases = new();
    message = cases.load(directory, set_name);
    if (message != "") begin
      fail(message);
    end
  endfunction

  // Hands every block of a set to the sender, back to back
  function automatic void queue_set(input string set_name);
    load_cases(set_name);
    if (errors == 0) begin
      foreach (cases.blocks[i]) begin
        queue_case(i);
      end
      $display("%s: %0d blocks", set_name, cases.blocks.size());
    end
  endfunction

  // Blocks of every size from 1 to 64 bytes and a few odd sizes, with
  // repeats short enough to give matches; the model has no output for these,
  // so they are checked by decoding alone.
  function automatic void queue_sizes();
    byte_queue_t data;
    byte_queue_t none;
    int          sizes[$];
    logic [7:0]  level;
    for (int size = 1; size <= 64; size++) begin
      sizes.push_back(size);
    end
    sizes.push_back(65);
    sizes.push_back(71);
    sizes.push_back(127);
    sizes.push_back(129);
    sizes.push_back(1023);
    sizes.push_back(4095);
    foreach (sizes[i]) begin
      data.delete();
      for (int j = 0; j < sizes[i]; j++) begin
        data.push_back(8'((j % (5 + i % 9) == 0) ? (i * 37 + j) : (97 + (j % (3 + i % 7)))));
      end
      level = {4'b0001, 2'(i), 2'(i % 3)};
      queue_block($sformatf("size %0d", sizes[i]), data, level, 0, none);
    end
  endfunction

  // Waits for every queued block and checks that the outputs stay quiet after
  task automatic finish_blocks();
    longint words;
    if (errors != 0) begin
      finish_run();
    end
    words = 0;
    for (int i = first_live_block; i < run_blocks.size(); i++) begin
      words += (run_blocks[i].in_size + 7) / 8 + (run_blocks[i].expected.size() + 7) / 8;
    end
    wait_finished(200 * words + 100000);
    check_quiet(300);
    check_lane_order();
  endtask

  // A block of the set chosen by size: the largest fast or normal block that
  // compresses to between a quarter and all of its size, or the one with the
  // most output bytes
  function automatic int pick_case(input bit most_output);
    int best;
    best = -1;
    foreach (cases.blocks[i]) begin
      if (most_output) begin
        if ((best < 0) || (cases.blocks[i].out_size > cases.blocks[best].out_size)) begin
          best = i;
        end
      end else if (!level_is_deep(cases.blocks[i].level) && (cases.blocks[i].out_size < cases.blocks[i].in_size)
                   && (4 * cases.blocks[i].out_size > cases.blocks[i].in_size)) begin
        if ((best < 0) || (cases.blocks[i].in_size > cases.blocks[best].in_size)) begin
          best = i;
        end
      end
    end
    return (best < 0) ? 0 : best;
  endfunction

  // Words one at a time with pauses between them. A word waits in the engine only for the first
  // bytes of the next one, whose lookups it needs, and the tracker closes a match that ends in word
  // m once it has compared words m and m + 1. The first sequence's token and literals can then
  // leave, while its offset waits for the next sequence. So their whole words must leave before
  // word m + 3 is taken.
  function automatic void check_pause_blocks(input int first);
    for (int i = first; i < run_blocks.size(); i++) begin
      byte_queue_t block;
      int          position;
      int          literals;
      int          length;
      int          extra;
      int          end_word;
      int          words;
      block = run_blocks[i].expected;
      literals = int'(block[0]) >> 4;
      length = (int'(block[0]) & 15) + 4;
      position = 1;
      if (literals == 15) begin
        do begin
          extra = int'(block[position]);
          position++;
          literals += extra;
        end while (extra == 255);
      end
      position += literals;
      words = position / 8;
      position += 2;
      if (length == 19) begin
        do begin
          extra = int'(block[position]);
          position++;
          length += extra;
        end while (extra == 255);
      end
      end_word = (literals + length) / 8;
      if ((run_blocks[i].word_cycles.size() <= end_word + 3) || (run_blocks[i].output_word_cycles.size() < words)) begin
        fail($sformatf("block %0d (%s): %0d input and %0d output words, too few for the pause check", i,
                       run_blocks[i].label, run_blocks[i].word_cycles.size(), run_blocks[i].output_word_cycles.size()));
      end else if (run_blocks[i].output_word_cycles[words - 1] >= run_blocks[i].word_cycles[end_word + 3]) begin
        fail($sformatf("block %0d (%s): the first %0d output words left at cycle %0d, after input word %0d at cycle %0d (the first match ends in word %0d)",
                       i, run_blocks[i].label, words, run_blocks[i].output_word_cycles[words - 1], end_word + 3,
                       run_blocks[i].word_cycles[end_word + 3], end_word));
      end
    end
  endfunction

  // The decoded position where a block's last match ends, or -1 for a block of literals
  function automatic int last_match_end(input byte_queue_t block);
    int position;
    int written;
    int token;
    int count;
    int extra;
    int ending;
    position = 0;
    written = 0;
    ending = -1;
    while (position < block.size()) begin
      token = int'(block[position]);
      position++;
      count = token >> 4;
      if (count == 15) begin
        do begin
          extra = int'(block[position]);
          position++;
          count += extra;
        end while ((extra == 255) && (position < block.size()));
      end
      position += count;
      written += count;
      if (position >= block.size()) begin
        break;
      end
      position += 2;
      count = (token & 15) + 4;
      if ((token & 15) == 15) begin
        do begin
          extra = int'(block[position]);
          position++;
          count += extra;
        end while ((extra == 255) && (position < block.size()));
      end
      written += count;
      ending = written;
    end
    return ending;
  endfunction

  // Two long copies close behind each other move lane 1's oldest literal word twice within a few
  // cycles: the literal pointers start again behind the first copy, and the second jump lands on the
  // word where the last match ends. The input stops once the two words that close that match are
  // taken, so the words behind it are not in the ring, and reading one of them early would put a
  // stale word into the literal buffer. A reset first puts the filler block at ring word 0.
  task automatic run_readahead();
    int first;
    int ending;
    reset_engine(4);
    burst_words = 0;
    first = run_blocks.size();
    queue_set("readahead");
    if (errors != 0) begin
      finish_run();
    end
    ending = last_match_end(run_blocks[first + 1].expected);
    stop_block = first + 1;
    stop_word = ending / 8 + 2;
    finish_blocks();
    if (stop_block >= 0) begin
      fail($sformatf("the input stop before word %0d of block %0d was not reached", stop_word, first + 1));
    end
    $display("readahead: the input stopped for %0d cycles before word %0d of block %0d, its last match ending at byte %0d",
             STOP_CYCLES, stop_word, first + 1, ending);
  endtask

  // Deep blocks back to back from a sender that sends whenever its copy of in_ready is high. Inside
  // a block each word must be taken within two cycles a word of the block's first, and a block
  // takes its words at that rate and at most DEEP_BOUNDARY cycles more up to the next block's first
  // word, or to its done_valid for the last block.
  task automatic run_deep_rate();
    int first;
    int largest;
    int late;
    int span;
    int words;
    longint bytes;
    longint start;
    first = run_blocks.size();
    queue_set("deep_rate");
    finish_blocks();
    largest = 0;
    bytes = 0;
    start = run_blocks[first].first_cycle;
    for (int i = first; i < run_blocks.size(); i++) begin
      words = run_blocks[i].word_cycles.size();
      late = -1;
      for (int k = 1; k < words; k++) begin
        if (run_blocks[i].word_cycles[k] - run_blocks[i].word_cycles[0] > 2 * k) begin
          late = k;
          break;
        end
      end
      if (late >= 0) begin
        fail($sformatf("block %0d (%s): word %0d taken %0d cycles after word 0, more than two a word",
                       i, run_blocks[i].label, late, run_blocks[i].word_cycles[late] - run_blocks[i].word_cycles[0]));
      end
      span = block_cycles(i);
      if (span > 2 * words + DEEP_BOUNDARY) begin
        fail($sformatf("block %0d (%s): %0d words took %0d cycles, the bound is %0d", i, run_blocks[i].label, words,
                       span, 2 * words + DEEP_BOUNDARY));
      end
      if (span > largest) begin
        largest = span;
      end
      if (i + 1 < run_blocks.size()) begin
        bytes += run_blocks[i].in_size;
      end
      $display("deep_rate: block %0d, %0d words taken in %0d cycles, %0d cycles to the next block",
               i, words, run_blocks[i].last_cycle - run_blocks[i].first_cycle + 1, span);
    end
    $display("deep_rate: %0d bytes per 1000 cycles over the blocks before the last",
             1000 * bytes / (run_blocks[run_blocks.size() - 1].first_cycle - start));
    $display("FIGURE deep_block_cycles %0d", largest);
  endtask

  // The cycle of every transfer at the ports, counted from the reset's release, against the
  // reference in timing_trace.hex, which make bench-timing writes from this run. Each block's last
  // match is found by the tracker's search a beat late, while the block's last beat is already in
  // the window, and the time of its done_valid rests on that beat's count. With +timing_trace the
  // run prints its trace instead of comparing it.
  task automatic run_timing();
    word_queue_t reference;
    string       directory;
    string       message;
    int          length;
    reset_engine(4);
    burst_words = 4;
    pause_cycles = 1;
    timing_events.delete();
    timing_record = 1;
    queue_set("timing");
    finish_blocks();
    timing_record = 0;
    burst_words = 0;
    pause_cycles = 0;
    if ($test$plusargs("timing_trace")) begin
      foreach (timing_events[i]) begin
        $display("TIMING %016h", timing_events[i]);
      end
      $display("timing: %0d transfers printed, not compared", timing_events.size());
      return;
    end
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    message = read_hex_file({directory, "/timing_trace.hex"}, reference);
    if (message != "") begin
      fail(message);
      return;
    end
    length = (reference.size() < timing_events.size()) ? reference.size() : timing_events.size();
    for (int i = 0; i < length; i++) begin
      if (timing_events[i] != reference[i]) begin
        fail($sformatf("timing: transfer %0d is %016h, the reference holds %016h (kind, value, cycle after the reset)",
                       i, timing_events[i], reference[i]));
        return;
      end
    end
    if (reference.size() != timing_events.size()) begin
      fail($sformatf("timing: %0d transfers, the reference holds %0d", timing_events.size(), reference.size()));
      return;
    end
    $display("timing: %0d transfers at the reference's cycles", timing_events.size());
  endtask

  task automatic run_reset_test();
    int          repeated;
    int          drained;
    byte_queue_t rotated;
    byte_queue_t data;
    load_cases("smoke");
    if (errors != 0) begin
      finish_run();
    end
    repeated = pick_case(0);
    drained = pick_case(1);
    data = cases.input_bytes(repeated);

    // a block cut off after 300 words; its strings come again at other positions in the next block
    for (int i = 0; i < data.size(); i++) begin
      rotated.push_back(data[(i + 1000) % data.size()]);
    end
    queue_block("cut off by reset", rotated, cases.blocks[repeated].level, 0, rotated);
    while (words_taken < 300) begin
      @(negedge clk);
    end
    $display("reset in the middle of an input block at cycle %0d", cycle);
    reset_engine(6);
    queue_case(repeated);
    wait_finished(100000);
    check_quiet(50);

    // reset while a block's literals drain slowly
    consume_percent = 10;
    queue_case(drained);
    while (!run_blocks[$].done_seen || (output_cycles[run_blocks[$].lane].size() < 4)) begin
      @(negedge clk);
      if (run_blocks[$].output_seen) begin
        fail("the slow drain ended before the reset");
        break;
      end
    end
    $display("reset during an output drain at cycle %0d, %0d words out", cycle, output_cycles[run_blocks[$].lane].size());
    reset_engine(5);
    consume_percent = 100;
    queue_case(repeated);
    wait_finished(100000);
    check_quiet(50);

    // reset again during the dictionary clear
    queue_case(drained);
    wait_cycles(20);
    reset_engine(4);
    wait_cycles(60);
    $display("reset during the dictionary clear at cycle %0d", cycle);
    reset_engine(3);
    queue_case(repeated);
    queue_case(drained);
    queue_case(repeated);
    wait_finished(100000);
    check_quiet(100);
  endtask

  // The ring rule at its limit: a lane stops taking words while an incompressible block waits to
  // leave on it, and the next block, on the other lane, fills the ring at a word a cycle up to the
  // words that the stopped lane still needs. A short block first puts the incompressible block's
  // first word at the given place of the ring's eight-word grid.
  task automatic run_ring_limit(input int place);
    byte_queue_t filler;
    byte_queue_t none;
    int          words;
    int          stopped;
    int          filling;
    int          held;
    words = 0;
    for (int i = first_live_block; i < run_blocks.size(); i++) begin
      words += (run_blocks[i].in_size + 7) / 8;
    end
    words = (place - words % 8 + 7) % 8 + 1;
    for (int i = 0; i < 8 * words; i++) begin
      filler.push_back(8'(97 + (i * 7) % 26));
    end
    queue_block("ring limit filler", filler, 8'h1c, 0, none);
    stopped = (run_blocks.size() - first_live_block) % 2;
    lane_stopped[stopped] = 1;
    queue_case(0);
    queue_case(2);
    filling = run_blocks.size() - 1;
    last_progress = cycle;
    while (run_blocks[filling].first_cycle < 0) begin
      @(negedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: block %0d took no word for %0d cycles while lane %0d was stopped", filling,
                       STALL_LIMIT, stopped));
        finish_run();
      end
    end
    wait_cycles(600);
    held = run_blocks[filling].ready_low;
    if (held < 500) begin
      fail($sformatf("block %0d was held for only %0d cycles while lane %0d was stopped", filling, held, stopped));
    end
    lane_stopped[stopped] = 0;
    finish_blocks();
  endtask

  // MUTANTS LEFT STANDING
  // In lane 0's packer, bit 0 of plan_following_count stuck at 1 where the following-glue mask
  // is formed for store position 6. For an even count the mask then also takes position 6 when
  // that is plan_after, the position right behind the chunk, and the store byte there gets a glue
  // byte. A chunk covers at most eight bytes, so plan_after lies outside it. A chunk is placed only
  // with store_fill at most 8, or 16 with a word leaving in the same cycle, so the only unsent byte
  // that plan_after can reach is the first byte of a word, position 0 or 8. At position 6 it
  // meets no unsent byte and lies in the word the chunk ends in, which cannot leave before its
  // bytes 6 and 7 are placed. Within a block the next chunk starts at plan_after and places at
  // least one byte from there, so it overwrites the byte before the word leaves. A block's last
  // chunk pads its word and the next block starts on a new word, so there the byte is padding past
  // out_keep. The mutant changes nothing but out_data bytes whose out_keep bit is low, which carry
  // no defined value on the link.

  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    rst_n_last = 1'bx;
    reset_acted = 0;
    release_cycle = 0;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_last = 1'b0;
    in_level = '0;
    out_ready = 2'b00;
    scan_en = 1'b0;
    scan_in = '0;
    sent_block = -1;
    open_block = -1;
    in_ready_copy = 1'b0;
    sent_word = 0;
    words_taken = 0;
    output_words = 0;
    next_done_block = 0;
    lane_search = '{0, 0};
    outputs_finished = 0;
    lasts_sent = '{0, 0};
    first_live_block = 0;
    gap_percent = 0;
    long_gap_percent = 0;
    gap_remaining = 0;
    burst_words = 0;
    pause_cycles = 0;
    burst_count = 0;
    stop_block = -1;
    stop_word = 0;
    timing_record = 0;
    garbage_in_reset = 0;
    consume_percent = 100;
    stall_percent = 0;
    stall_length = 1;
    stall_remaining = '{0, 0};
    hold_percent = 0;
    lane_stopped = '{0, 0};
    last_progress = 0;
    trace_first = -1;
    trace_last = -1;
    if ($value$plusargs("trace_first=%d", trace_first) && !$value$plusargs("trace_last=%d", trace_last)) begin
      trace_last = trace_first + 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545f491 ^ 32'(seed);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    reset_engine(8);
    case (test_name)
      "workload": begin
        queue_set("workload");
        finish_blocks();
        print_block_cycles();
      end
      "smoke": begin
        queue_set("smoke");
        finish_blocks();
      end
      "tags": begin
        queue_set("tags");
        finish_blocks();
      end
      "random": begin
        queue_set("random");
        finish_blocks();
        print_block_cycles();
      end
      "deep": begin
        stall_percent = 2;
        stall_length = 300;
        consume_percent = 70;
        hold_percent = 5;
        queue_set("deep");
        finish_blocks();
        stall_percent = 0;
        consume_percent = 100;
        hold_percent = 0;
        run_deep_rate();
      end
      "zeros": begin
        queue_set("zeros");
        finish_blocks();
      end
      "margin": begin
        queue_set("margin_base");
        finish_blocks();
      end
      "reset": begin
        run_reset_test();
      end
      "extension": begin
        // Pairs of words with a pause behind each: the tracker waits for a stream's next beat,
        // and the two beats behind the pause arrive together, so it meets starts that came in
        // cycles before.
        burst_words = 2;
        pause_cycles = 1;
        queue_set("extension");
        finish_blocks();
        begin
          int first;
          first = run_blocks.size();
          burst_words = 1;
          pause_cycles = PAUSE_CYCLES;
          queue_set("pause");
          finish_blocks();
          check_pause_blocks(first);
        end

        // Matches 4,059 to 4,084 bytes back, whose reference words lie 507 to 511 words behind the
        // newest, each block right behind the one before
        burst_words = 0;
        pause_cycles = 0;
        queue_set("far");
        finish_blocks();
        run_readahead();
        run_timing();
      end
      "lanes": begin
        // A long incompressible block on lane 0, a short one on lane 1 that finishes first, and a
        // third block that waits for lane 0
        queue_set("lanes");
        finish_blocks();
        print_block_cycles();
        $display("lanes: block 2 took %0d words early, its last word at cycle %0d; lane 0 sent block 0's last word at cycle %0d, lane 1 block 1's at cycle %0d",
                 run_blocks[2].early_words, run_blocks[2].last_cycle, run_blocks[0].output_last_cycle,
                 run_blocks[1].output_last_cycle);
        if ((run_blocks[0].lane != 0) || (run_blocks[1].lane != 1) || (run_blocks[2].lane != 0)) begin
          fail("the lanes set's blocks do not take lanes 0, 1 and 0");
        end
        if (run_blocks[1].output_last_cycle >= run_blocks[0].output_last_cycle) begin
          fail("the short block on lane 1 did not finish before the long block on lane 0");
        end
        if (run_blocks[2].last_cycle <= run_blocks[0].output_last_cycle) begin
          fail("the third block was taken before lane 0 had sent the first block");
        end
        // every place of the grid on each lane
        for (int limit = 0; limit < 16; limit++) begin
          run_ring_limit(limit / 2);
        end
        $display("lanes: the ring rule held the next block on the other lane at each of 16 stops");
      end
      "drain_limit": begin
        // 36 sequences closing while a literal run leaves, the most that the engine stores without
        // holding its input, and more, behind a run as long as the copies and behind a run of
        // 2,020 bytes
        queue_set("drain_limit");
        queue_set("drain_long");
        finish_blocks();
        print_block_cycles();
        foreach (run_blocks[i]) begin
          int words;
          words = (run_blocks[i].in_size + 7) / 8;
          $display("drain_limit: block %0d, %0d sequences close while its run leaves: %0d cycles, input held for %0d cycles",
                   i, drain_sequences(run_blocks[i].expected), block_cycles(i),
                   run_blocks[i].last_cycle - run_blocks[i].first_cycle + 1 - words);
        end
        if (drain_sequences(run_blocks[0].expected) != DRAIN_LIMIT) begin
          fail($sformatf("the first drain_limit block closes %0d sequences while its run leaves, not %0d",
                         drain_sequences(run_blocks[0].expected), DRAIN_LIMIT));
        end
        if (block_cycles(0) > BLOCK_CYCLES_LIMIT) begin
          fail($sformatf("the block with %0d sequences took %0d cycles, the limit is %0d", DRAIN_LIMIT,
                         block_cycles(0), BLOCK_CYCLES_LIMIT));
        end
        foreach (run_blocks[i]) begin
          if ((drain_sequences(run_blocks[i].expected) <= DRAIN_LIMIT)
              && (run_blocks[i].last_cycle - run_blocks[i].first_cycle + 1 != (run_blocks[i].in_size + 7) / 8)) begin
            fail($sformatf("the input was held during block %0d, with %0d sequences", i,
                           drain_sequences(run_blocks[i].expected)));
          end
        end
      end
      "stalls": begin
        gap_percent = 25;
        long_gap_percent = 2;
        stall_percent = 1;
        stall_length = 60;
        consume_percent = 60;
        hold_percent = 10;
        queue_set("smoke");
        queue_sizes();
        queue_set("zeros");
        finish_blocks();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // block time of every run
    begin
      int largest;
      largest = largest_block_cycles();
      if (largest >= 0) begin
        $display("FIGURE block_cycles %0d", largest);
      end
      check_rate();
    end
    $display("%0d blocks, %0d input words, %0d output words, %0d cycles",
             run_blocks.size(), words_taken, output_words, cycle);
    finish_run();
  end

endmodule
