// Engine tail: match extension, reconciliation, sequence packing, the history ring and the output link.
module lz4_tail #(
  parameter int SEQUENCE_DEPTH = 64,
  parameter int RECORD_DEPTH = 12,
  // Beats the front delivers after the last cycle in which tail_ready was formed high: it issues
  // one in the next cycle, and a beat reaches the tail six cycles after its issue.
  parameter int BEATS_IN_FLIGHT = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,        // opens the storage clock gates in scan shift
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [3:0]  beat_count,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [1:0]  match_valid,
  input  logic [5:0]  match_lane,
  input  logic [23:0] match_offset,
  input  logic [5:0]  match_length,
  output logic        tail_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  input  logic        out_ready,
  output logic        done_valid,
  output logic [12:0] done_size
);

  // The beat arriving in the cycle that forms tail_ready, which no count holds yet.
  localparam int BEAT_MARGIN = 1;
  // A beat adds at most two sequences: two four-byte matches, or one match and the block end,
  // because a last beat has no second selection.
  localparam int SEQUENCES_PER_BEAT = 2;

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
  logic [6:0]       reconcile_pending;
  logic [4:0]       record_count;

  lz4_reconcile #(
    .RECORD_DEPTH (RECORD_DEPTH)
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
    .hold              (1'b0),
    .record_count      (record_count),
    .pending           (reconcile_pending),
    .done_valid        (done_valid),
    .done_size         (done_size)
  );

  // HISTORY RING
  // The extension read takes its two macros first, except while it waits for beats; the literal
  // readout uses the others.
  logic [9:0]       ring_written;
  logic [9:0]       ring_arrived;
  logic [3:0]       literal_read_request;
  logic [3:0][6:0]  literal_read_row;
  logic [3:0]       literal_read_grant;
  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_row;
  logic [9:0]       literal_free_word;

  logic [3:0] extend_granted;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      extend_granted[macro] = extend_read_enable[macro] && !(extend_read_yield && literal_read_request[macro]);
      read_enable[macro] = extend_read_enable[macro] || literal_read_request[macro];
      read_row[macro] = extend_granted[macro] ? extend_read_row[macro] : literal_read_row[macro];
      literal_read_grant[macro] = literal_read_request[macro] && !extend_granted[macro];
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
    .write_enable (ring_write_valid),
    .write_word   (ring_write_word[8:0]),
    .write_data   (ring_write_data),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (ring_read_data)
  );

  // E8 PACKER
  logic [6:0]  sequence_count;
  logic        word_ready;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_last;
  logic        word_send;

  lz4_packer #(
    .SEQUENCE_DEPTH (SEQUENCE_DEPTH)
  ) u_packer (
    .clk                  (clk),
    .rst_n                (reset_n),
    .test_enable          (test_enable),
    .sequence_valid       (sequence_valid),
    .sequence_literals    (sequence_literals),
    .sequence_length      (sequence_length),
    .sequence_offset      (sequence_offset),
    .sequence_last        (sequence_last),
    .sequence_count       (sequence_count),
    .ring_written         (ring_written),
    .literal_read_request (literal_read_request),
    .literal_read_row     (literal_read_row),
    .literal_read_grant   (literal_read_grant),
    .ring_read_data       (ring_read_data),
    .literal_free_word    (literal_free_word),
    .word_ready           (word_ready),
    .word_data            (word_data),
    .word_keep            (word_keep),
    .word_last            (word_last),
    .word_send            (word_send)
  );

  lz4_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .word_keep   (word_keep),
    .word_last   (word_last),
    .word_send   (word_send),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_keep    (out_keep),
    .out_last    (out_last),
    .out_ready   (out_ready)
  );

  // TAIL READY
  // A new beat may not overwrite a literal that the readout has still to read (words already in
  // the readout buffer are free). The literals of the block that is still arriving are exempt,
  // because its own beats never reach them and the front issues no beat of the next block until it
  // has seen tail_ready after the last beat. The sequence FIFO must take two sequences and the
  // record queue one record for every beat in flight.
  logic [9:0] literal_use;
  logic [9:0] literal_in_block;
  logic [9:0] arrived_in_block;
  logic       literal_exempt;
  logic [7:0] sequence_use;
  logic       ring_ok;
  logic       sequence_ok;
  logic       record_ok;

  assign literal_use = ring_arrived - literal_free_word;
  assign literal_in_block = literal_free_word - arriving_base;
  assign arrived_in_block = ring_arrived - arriving_base;
  assign literal_exempt = arriving_open && (literal_in_block <= arrived_in_block);
  assign sequence_use = {1'b0, sequence_count} + {1'b0, reconcile_pending} + {6'd0, sequence_valid[0]}
                        + {6'd0, sequence_valid[1]};
  assign ring_ok = literal_exempt || ((literal_use + 10'(BEATS_IN_FLIGHT + BEAT_MARGIN)) <= 10'd512);
  assign sequence_ok = ({1'b0, sequence_use} + 9'(SEQUENCES_PER_BEAT * (BEATS_IN_FLIGHT + BEAT_MARGIN)))
                       <= 9'(SEQUENCE_DEPTH);
  // A beat adds at most one record.
  assign record_ok = ({1'b0, record_count} + 6'(BEATS_IN_FLIGHT + BEAT_MARGIN)) <= 6'(RECORD_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_ready <= 1'b0;
    end else begin
      tail_ready <= ring_ok && sequence_ok && record_ok;
    end
  end

  // CHECKS
  // A ring write never lands on a word that the readout still needs.
  property ring_write_safe;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      ring_write_valid |-> ((ring_write_word - literal_free_word) < 10'd512);
  endproperty
  assert property (ring_write_safe);

endmodule
