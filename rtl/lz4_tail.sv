// Engine tail: match extension, reconciliation, the history ring, and a sequence packer and output link for each lane.
module lz4_tail #(
  parameter int SEQUENCE_DEPTH = 32,          // each lane's sequence queue
  parameter int LITERAL_WORDS = 16,           // each lane's literal read-ahead
  parameter int RECORD_DEPTH = 12,
  parameter int SPILL_DEPTH = 16,
  // Beats the front delivers after the last cycle in which tail_ready was formed high: it issues
  // one in the next cycle, and a beat reaches the tail six cycles after its issue.
  parameter int BEATS_IN_FLIGHT = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,        // opens the storage clock gates in scan shift
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [3:0]   beat_count,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [1:0]   match_valid,
  input  logic [5:0]   match_lane,
  input  logic [23:0]  match_offset,
  input  logic [5:0]   match_length,
  output logic         tail_ready,
  output logic [1:0]   out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic [1:0]   out_last,
  input  logic [1:0]   out_ready,
  output logic [1:0]   lane_sent,          // a lane's out_last word leaves in this cycle
  output logic         done_valid,
  output logic [12:0]  done_size
);

  // The beat arriving in the cycle that forms tail_ready, which no count holds yet.
  localparam int BEAT_MARGIN = 1;
  // The step that a cleared hold lets through and the one after it, before the hold formed from
  // its result can act, may each write two sequences.
  localparam int SEQUENCES_AHEAD = 4;
  // Extension results that can still come once tail_ready is low: one from each beat in flight,
  // one from each beat of the tracker's eight-beat window that it has not searched yet, and one
  // from its current stream.
  localparam int RESULTS_AHEAD = BEATS_IN_FLIGHT + BEAT_MARGIN + 8 + 1;

  // RESET
  // The port flops take rst_n; everything else takes a registered copy, so the pin drives one flop.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // BEAT INDEX
  logic [8:0] beat_index;
  logic [8:0] previous_index;

  assign beat_index = beat_first ? 9'd0 : previous_index + 9'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_index <= '0;
    end else if (beat_valid) begin
      previous_index <= beat_index;
    end
  end

  // E7 EXTENSION
  logic             ring_write_valid;
  logic [9:0]       ring_write_word;
  logic [63:0]      ring_write_data;
  logic [3:0]       extend_read_enable;
  logic [3:0][6:0]  extend_read_row;
  logic             extend_read_yield;
  logic             extend_read_done;
  logic [3:0][63:0] ring_read_data;
  logic             event_valid;
  logic [12:0]      event_end;
  logic [11:0]      event_start;
  logic             stream_active;
  logic [11:0]      stream_start;
  logic [12:0]      stream_frontier;
  logic [9:0]       arriving_base;
  logic             arriving_open;

  lz4_extend u_extend (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_enable        (test_enable),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_count         (beat_count),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_index         (beat_index),
    .match_valid        (match_valid),
    .match_lane         (match_lane),
    .match_offset       (match_offset),
    .match_length       (match_length),
    .ring_write_valid   (ring_write_valid),
    .ring_write_word    (ring_write_word),
    .ring_write_data    (ring_write_data),
    .extend_read_enable (extend_read_enable),
    .extend_read_row    (extend_read_row),
    .extend_read_yield  (extend_read_yield),
    .extend_read_done   (extend_read_done),
    .ring_read_data     (ring_read_data),
    .event_valid        (event_valid),
    .event_end          (event_end),
    .event_start        (event_start),
    .stream_active      (stream_active),
    .stream_start       (stream_start),
    .stream_frontier    (stream_frontier),
    .arriving_base      (arriving_base),
    .arriving_open      (arriving_open)
  );

  // E7 RECONCILIATION
  logic [1:0]       sequence_valid;
  logic [1:0][12:0] sequence_literals;
  logic [1:0][11:0] sequence_length;
  logic [1:0][11:0] sequence_offset;
  logic [1:0]       sequence_last;
  logic             sequence_hold;
  logic [4:0]       record_count;
  logic [5:0]       event_waiting;

  lz4_reconcile #(
    .RECORD_DEPTH (RECORD_DEPTH),
    .SPILL_DEPTH  (SPILL_DEPTH)
  ) u_reconcile (
    .clk               (clk),
    .rst_n             (reset_n),
    .port_rst_n        (rst_n),
    .test_enable       (test_enable),
    .beat_valid        (beat_valid),
    .beat_count        (beat_count),
    .beat_last         (beat_last),
    .beat_index        (beat_index),
    .match_valid       (match_valid),
    .match_lane        (match_lane),
    .match_offset      (match_offset),
    .match_length      (match_length),
    .event_valid       (event_valid),
    .event_end         (event_end),
    .event_start       (event_start),
    .stream_active     (stream_active),
    .stream_start      (stream_start),
    .stream_frontier   (stream_frontier),
    .sequence_valid    (sequence_valid),
    .sequence_literals (sequence_literals),
    .sequence_length   (sequence_length),
    .sequence_offset   (sequence_offset),
    .sequence_last     (sequence_last),
    .hold              (sequence_hold),
    .record_count      (record_count),
    .event_waiting     (event_waiting),
    .done_valid        (done_valid),
    .done_size         (done_size)
  );

  // LANES
  // Blocks take the two lanes in turn from reset on. The beats arriving belong to arriving_lane and
  // the sequences leaving reconciliation to sequence_lane; each turns after its block's last.
  logic arriving_lane;
  logic sequence_lane;
  logic ring_write_first;
  logic ring_write_last;
  logic ring_write_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arriving_lane <= 1'b0;
      sequence_lane <= 1'b0;
    end else begin
      if (beat_valid && beat_last) begin
        arriving_lane <= !arriving_lane;
      end
      if ((sequence_valid & sequence_last) != 2'b00) begin
        sequence_lane <= !sequence_lane;
      end
    end
  end

  // The beat's place in its block, for the ring write a cycle later
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      ring_write_first <= beat_first;
      ring_write_last <= beat_last;
      ring_write_lane <= arriving_lane;
    end
  end

  // BLOCK OF EACH LANE
  // A lane's block starts when its first beat arrives: the packer then moves to the block's first
  // word, which arriving_base holds in that cycle. Its last word bounds the packer's reads once it is
  // in the ring. A lane needs ring words from its packer's free word on while it reads a block,
  // until the free word reaches the block's end.
  logic [1:0]      block_start;
  logic [1:0]      block_closed;
  logic [1:0][9:0] block_end_word;
  logic [1:0]      block_reading;
  logic [1:0][9:0] literal_free_word;
  logic            newest_lane;
  logic            older_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_start <= '0;
      block_closed <= '1;
      block_end_word <= '0;
      block_reading <= '0;
      newest_lane <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        block_start[lane] <= beat_valid && beat_first && (arriving_lane == 1'(lane));
        if (ring_write_valid && (ring_write_lane == 1'(lane)) && ring_write_first) begin
          block_closed[lane] <= 1'b0;
        end
        if (ring_write_valid && (ring_write_lane == 1'(lane)) && ring_write_last) begin
          block_closed[lane] <= 1'b1;
          block_end_word[lane] <= ring_write_word + 10'd1;
        end
        if (block_start[lane]) begin
          block_reading[lane] <= 1'b1;
        end else if (block_closed[lane] && (literal_free_word[lane] == block_end_word[lane])) begin
          block_reading[lane] <= 1'b0;
        end
      end
      if (block_start != 2'b00) begin
        newest_lane <= block_start[1];
      end
    end
  end

  // Of two lanes reading, the one that did not start last has the older block.
  assign older_lane = block_reading[!newest_lane] ? !newest_lane : newest_lane;

  // HISTORY RING
  // The extension read takes its two macros first, except while it waits for beats. Each other
  // macro serves the older block's packer, and the younger's when the older does not ask.
  logic [9:0]           ring_written;
  logic [9:0]           ring_arrived;
  logic [1:0][3:0]      literal_read_request;
  logic [1:0][3:0][6:0] literal_read_row;
  logic [1:0][3:0]      literal_read_grant;
  logic [3:0]           literal_asked;
  logic [3:0]           served_lane;
  logic [3:0]           read_enable;
  logic [3:0][6:0]      read_row;
  logic [3:0]           extend_granted;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      literal_asked[macro] = literal_read_request[0][macro] || literal_read_request[1][macro];
      served_lane[macro] = literal_read_request[older_lane][macro] ? older_lane : !older_lane;
      extend_granted[macro] = extend_read_enable[macro] && !(extend_read_yield && literal_asked[macro]);
      read_enable[macro] = extend_read_enable[macro] || literal_asked[macro];
      read_row[macro] = extend_granted[macro] ? extend_read_row[macro] : literal_read_row[served_lane[macro]][macro];
      for (int lane = 0; lane < 2; lane++) begin
        literal_read_grant[lane][macro] = literal_read_request[lane][macro] && !extend_granted[macro]
                                          && (served_lane[macro] == 1'(lane));
      end
    end
  end

  assign extend_read_done = (extend_granted == extend_read_enable);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_written <= '0;
      ring_arrived <= '0;
    end else begin
      ring_written <= ring_written + {9'd0, ring_write_valid};
      ring_arrived <= ring_arrived + {9'd0, beat_valid};
    end
  end

  lz4_history u_history (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .write_enable (ring_write_valid),
    .write_word   (ring_write_word[8:0]),
    .write_data   (ring_write_data),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (ring_read_data)
  );

  // E8 PACKERS AND OUTPUT LINKS
  logic [1:0][6:0] sequence_count;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        word_ready;
    logic [63:0] word_data;
    logic [7:0]  word_keep;
    logic        word_last;
    logic        word_send;

    lz4_packer #(
      .SEQUENCE_DEPTH (SEQUENCE_DEPTH),
      .LITERAL_WORDS  (LITERAL_WORDS)
    ) u_packer (
      .clk                  (clk),
      .rst_n                (reset_n),
      .test_enable          (test_enable),
      .sequence_valid       (sequence_valid & {2{sequence_lane == 1'(lane)}}),
      .sequence_literals    (sequence_literals),
      .sequence_length      (sequence_length),
      .sequence_offset      (sequence_offset),
      .sequence_last        (sequence_last),
      .sequence_count       (sequence_count[lane]),
      .block_start          (block_start[lane]),
      .block_first_word     (arriving_base),
      .block_closed         (block_closed[lane]),
      .block_end_word       (block_end_word[lane]),
      .ring_written         (ring_written),
      .literal_read_request (literal_read_request[lane]),
      .literal_read_row     (literal_read_row[lane]),
      .literal_read_grant   (literal_read_grant[lane]),
      .ring_read_data       (ring_read_data),
      .literal_free_word    (literal_free_word[lane]),
      .word_ready           (word_ready),
      .word_data            (word_data),
      .word_keep            (word_keep),
      .word_last            (word_last),
      .word_send            (word_send)
    );

    lz4_output u_output (
      .clk         (clk),
      .rst_n       (rst_n),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .word_ready  (word_ready),
      .word_data   (word_data),
      .word_keep   (word_keep),
      .word_last   (word_last),
      .word_send   (word_send),
      .out_valid   (out_valid[lane]),
      .out_data    (out_data[64 * lane +: 64]),
      .out_keep    (out_keep[8 * lane +: 8]),
      .out_last    (out_last[lane]),
      .out_ready   (out_ready[lane]),
      .last_sent   (lane_sent[lane])
    );
  end

  // SEQUENCE HOLD
  // Reconciliation waits while the queue of its block's lane might overflow. Behind a block's last
  // sequence the next step belongs to the other lane's block; the step right after a block end
  // writes nothing, since the next block's entries wait a cycle for their verdicts.
  logic       hold_lane;
  logic [1:0] sequences_leaving;
  logic [7:0] hold_use;

  assign hold_lane = sequence_lane ^ ((sequence_valid & sequence_last) != 2'b00);
  assign sequences_leaving = {1'b0, sequence_valid[0]} + {1'b0, sequence_valid[1]};
  assign hold_use = {1'b0, sequence_count[hold_lane]} + ((hold_lane == sequence_lane) ? {6'd0, sequences_leaving} : 8'd0)
                    + 8'(SEQUENCES_AHEAD);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_hold <= 1'b0;
    end else begin
      sequence_hold <= (hold_use > 8'(SEQUENCE_DEPTH));
    end
  end

  // TAIL READY
  // A new beat may not overwrite a ring word that a packer still needs (words already in a literal
  // buffer are free). The words of the block that is still arriving are exempt, because its own
  // beats never reach them and the front issues no beat of the next block until it has seen
  // tail_ready after the last beat; its lane's previous block has been read by then. The record
  // queue must take one record and the result queues one result for every beat in flight, and the
  // results of the beats the tracker has yet to search.
  logic [1:0] ring_ok;
  logic       record_ok;
  logic       result_ok;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [9:0] lane_use;
      lane_use = ring_arrived - literal_free_word[lane];
      ring_ok[lane] = !block_reading[lane] || (arriving_open && (arriving_lane == 1'(lane)))
                      || ((lane_use + 10'(BEATS_IN_FLIGHT + BEAT_MARGIN)) <= 10'd512);
    end
  end

  // A beat adds at most one record.
  assign record_ok = ({1'b0, record_count} + 6'(BEATS_IN_FLIGHT + BEAT_MARGIN)) <= 6'(RECORD_DEPTH);
  assign result_ok = ({1'b0, event_waiting} + 7'(RESULTS_AHEAD)) <= 7'(4 + SPILL_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_ready <= 1'b0;
    end else begin
      tail_ready <= (ring_ok == 2'b11) && record_ok && result_ok;
    end
  end

  // CHECKS
  // A ring write never lands on a word that a packer still needs.
  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    property ring_write_safe;
      @(posedge clk) disable iff (reset_n !== 1'b1)
        (ring_write_valid && block_reading[lane]) |-> ((ring_write_word - literal_free_word[lane]) < 10'd512);
    endproperty
    assert property (ring_write_safe);
  end

endmodule
