// LZ4 compression engine partition: match-finding front and the sequence tail.
module lz4_engine #(
  // Positions hashed per cycle. Only 8 meets the 528-cycle block target, and the front is built
  // for 8: elaboration stops on any other value.
  parameter int POSITIONS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic [7:0]   in_keep,
  input  logic         in_last,
  input  logic [7:0]   in_level,
  output logic         in_ready,
  output logic [1:0]   out_valid,        // lane 1 in the upper half of each field
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic [1:0]   out_last,
  input  logic [1:0]   out_ready,
  output logic         done_valid,
  output logic [12:0]  done_size,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if (POSITIONS != 8) begin : g_positions
    $error("lz4_engine: POSITIONS is %0d, and the engine is built only for 8", POSITIONS);
  end

  // RESET
  // The synchronized reset is registered once at the edge before it fans out.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CLOCK GATE
  logic pipeline_enable;
  logic pipeline_busy;
  logic front_clk;

  cmp_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (pipeline_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  assign scan_out = '0;

  // E0 EDGE FIFO AND ISSUE
  logic        tail_ready;
  logic [1:0]  lane_sent;
  logic        issue_valid;
  logic        issue_sweep;
  logic        issue_second;
  logic        issue_final;
  logic        issue_first;
  logic        issue_last;
  logic [3:0]  issue_count;
  logic [8:0]  issue_beat;
  logic [7:0]  issue_lookup;
  logic [63:0] issue_data;
  logic [47:0] issue_next;
  logic [1:0]  block_level;
  logic [1:0]  block_window;
  logic [3:0]  block_tag;

  lz4_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (reset_n),
    .test_enable     (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .in_level        (in_level[3:0]),
    .in_ready        (in_ready),
    .tail_ready      (tail_ready),
    .lane_sent       (lane_sent),
    .pipeline_busy   (pipeline_busy),
    .pipeline_enable (pipeline_enable),
    .issue_valid     (issue_valid),
    .issue_sweep     (issue_sweep),
    .issue_second    (issue_second),
    .issue_final     (issue_final),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_count     (issue_count),
    .issue_beat      (issue_beat),
    .issue_lookup    (issue_lookup),
    .issue_data      (issue_data),
    .issue_next      (issue_next),
    .block_level     (block_level),
    .block_window    (block_window),
    .block_tag       (block_tag)
  );

  // E1 HASH
  logic        hash_valid;
  logic        hash_sweep;
  logic        hash_second;
  logic        hash_final;
  logic        hash_first;
  logic        hash_last;
  logic [3:0]  hash_count;
  logic [8:0]  hash_beat;
  logic [7:0]  hash_lookup;
  logic [63:0] hash_data;
  logic [47:0] hash_next;
  logic [2:0]  hash_bank [8];
  logic [6:0]  hash_index [8];

  lz4_hash u_hash (
    .clk          (front_clk),
    .reset_n      (reset_n),
    .issue_valid  (issue_valid),
    .issue_sweep  (issue_sweep),
    .issue_second (issue_second),
    .issue_final  (issue_final),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .issue_count  (issue_count),
    .issue_beat   (issue_beat),
    .issue_lookup (issue_lookup),
    .issue_data   (issue_data),
    .issue_next   (issue_next),
    .hash_valid   (hash_valid),
    .hash_sweep   (hash_sweep),
    .hash_second  (hash_second),
    .hash_final   (hash_final),
    .hash_first   (hash_first),
    .hash_last    (hash_last),
    .hash_count   (hash_count),
    .hash_beat    (hash_beat),
    .hash_lookup  (hash_lookup),
    .hash_data    (hash_data),
    .hash_next    (hash_next),
    .hash_bank    (hash_bank),
    .hash_index   (hash_index)
  );

  // E2 BANK ARBITER
  logic        arbiter_valid;
  logic        arbiter_sweep;
  logic        arbiter_second;
  logic        arbiter_final;
  logic        arbiter_first;
  logic        arbiter_last;
  logic [3:0]  arbiter_count;
  logic [8:0]  arbiter_beat;
  logic [63:0] arbiter_data;
  logic [47:0] arbiter_next;
  logic [7:0]  arbiter_won;
  logic [2:0]  arbiter_lane_bank [8];
  logic [7:0]  arbiter_bank_read;
  logic [6:0]  arbiter_bank_index [8];
  logic [2:0]  arbiter_bank_lane [8];

  lz4_bank_arbiter u_arbiter (
    .clk                (front_clk),
    .reset_n            (reset_n),
    .hash_valid         (hash_valid),
    .hash_sweep         (hash_sweep),
    .hash_second        (hash_second),
    .hash_final         (hash_final),
    .hash_first         (hash_first),
    .hash_last          (hash_last),
    .hash_count         (hash_count),
    .hash_beat          (hash_beat),
    .hash_lookup        (hash_lookup),
    .hash_data          (hash_data),
    .hash_next          (hash_next),
    .hash_bank          (hash_bank),
    .hash_index         (hash_index),
    .arbiter_valid      (arbiter_valid),
    .arbiter_sweep      (arbiter_sweep),
    .arbiter_second     (arbiter_second),
    .arbiter_final      (arbiter_final),
    .arbiter_first      (arbiter_first),
    .arbiter_last       (arbiter_last),
    .arbiter_count      (arbiter_count),
    .arbiter_beat       (arbiter_beat),
    .arbiter_data       (arbiter_data),
    .arbiter_next       (arbiter_next),
    .arbiter_won        (arbiter_won),
    .arbiter_lane_bank  (arbiter_lane_bank),
    .arbiter_bank_read  (arbiter_bank_read),
    .arbiter_bank_index (arbiter_bank_index),
    .arbiter_bank_lane  (arbiter_bank_lane)
  );

  // E3 DICTIONARY
  logic        dictionary_valid;
  logic        dictionary_second;
  logic        dictionary_final;
  logic        dictionary_first;
  logic        dictionary_last;
  logic [3:0]  dictionary_count;
  logic [8:0]  dictionary_beat;
  logic [63:0] dictionary_data;
  logic [47:0] dictionary_next;
  logic [7:0]  dictionary_won;
  logic [7:0]  dictionary_lane_select [8][2];
  logic [63:0] bank_way0 [8];
  logic [63:0] bank_way1 [8];

  lz4_dictionary u_dictionary (
    .clk                    (front_clk),
    .reset_n                (reset_n),
    .test_enable            (scan_en),
    .block_tag              (block_tag),
    .arbiter_valid          (arbiter_valid),
    .arbiter_sweep          (arbiter_sweep),
    .arbiter_second         (arbiter_second),
    .arbiter_final          (arbiter_final),
    .arbiter_first          (arbiter_first),
    .arbiter_last           (arbiter_last),
    .arbiter_count          (arbiter_count),
    .arbiter_beat           (arbiter_beat),
    .arbiter_data           (arbiter_data),
    .arbiter_next           (arbiter_next),
    .arbiter_won            (arbiter_won),
    .arbiter_lane_bank      (arbiter_lane_bank),
    .arbiter_bank_read      (arbiter_bank_read),
    .arbiter_bank_index     (arbiter_bank_index),
    .arbiter_bank_lane      (arbiter_bank_lane),
    .dictionary_valid       (dictionary_valid),
    .dictionary_second      (dictionary_second),
    .dictionary_final       (dictionary_final),
    .dictionary_first       (dictionary_first),
    .dictionary_last        (dictionary_last),
    .dictionary_count       (dictionary_count),
    .dictionary_beat        (dictionary_beat),
    .dictionary_data        (dictionary_data),
    .dictionary_next        (dictionary_next),
    .dictionary_won         (dictionary_won),
    .dictionary_lane_select (dictionary_lane_select),
    .bank_way0              (bank_way0),
    .bank_way1              (bank_way1)
  );

  // E4 CROSSBAR
  logic        crossbar_valid;
  logic        crossbar_second;
  logic        crossbar_final;
  logic        crossbar_first;
  logic        crossbar_last;
  logic [3:0]  crossbar_count;
  logic [63:0] crossbar_data;
  logic [7:0]  crossbar_won;
  logic        crossbar_near;
  logic [5:0]  lane_equal [8][2];
  logic [1:0]  lane_current [8];
  logic [1:0]  lane_low_reach [8];
  logic [1:0]  lane_floor_above [8];
  logic [1:0]  lane_floor_level [8];
  logic [2:1]  lane_above [8][2];
  logic [2:1]  lane_level [8][2];
  logic [11:0] lane_difference [8][2];
  logic [1:0]  lane_borrow [8];

  lz4_crossbar u_crossbar (
    .clk                    (front_clk),
    .reset_n                (reset_n),
    .block_window           (block_window),
    .block_tag              (block_tag),
    .dictionary_valid       (dictionary_valid),
    .dictionary_second      (dictionary_second),
    .dictionary_final       (dictionary_final),
    .dictionary_first       (dictionary_first),
    .dictionary_last        (dictionary_last),
    .dictionary_count       (dictionary_count),
    .dictionary_beat        (dictionary_beat),
    .dictionary_data        (dictionary_data),
    .dictionary_next        (dictionary_next),
    .dictionary_won         (dictionary_won),
    .dictionary_lane_select (dictionary_lane_select),
    .bank_way0              (bank_way0),
    .bank_way1              (bank_way1),
    .crossbar_valid         (crossbar_valid),
    .crossbar_second        (crossbar_second),
    .crossbar_final         (crossbar_final),
    .crossbar_first         (crossbar_first),
    .crossbar_last          (crossbar_last),
    .crossbar_count         (crossbar_count),
    .crossbar_data          (crossbar_data),
    .crossbar_won           (crossbar_won),
    .crossbar_near          (crossbar_near),
    .lane_equal             (lane_equal),
    .lane_current           (lane_current),
    .lane_low_reach         (lane_low_reach),
    .lane_floor_above       (lane_floor_above),
    .lane_floor_level       (lane_floor_level),
    .lane_above             (lane_above),
    .lane_level             (lane_level),
    .lane_difference        (lane_difference),
    .lane_borrow            (lane_borrow)
  );

  // E5 COMPARE
  logic        compare_valid;
  logic        compare_first;
  logic        compare_last;
  logic [3:0]  compare_count;
  logic [63:0] compare_data;
  logic [2:0]  candidate_length [8];
  logic [2:0]  defer_length [8];
  logic [11:0] candidate_offset [8];

  lz4_compare u_compare (
    .clk              (front_clk),
    .reset_n          (reset_n),
    .block_level      (block_level),
    .crossbar_valid   (crossbar_valid),
    .crossbar_second  (crossbar_second),
    .crossbar_final   (crossbar_final),
    .crossbar_first   (crossbar_first),
    .crossbar_last    (crossbar_last),
    .crossbar_count   (crossbar_count),
    .crossbar_data    (crossbar_data),
    .crossbar_won     (crossbar_won),
    .crossbar_near    (crossbar_near),
    .lane_equal       (lane_equal),
    .lane_current     (lane_current),
    .lane_low_reach   (lane_low_reach),
    .lane_floor_above (lane_floor_above),
    .lane_floor_level (lane_floor_level),
    .lane_above       (lane_above),
    .lane_level       (lane_level),
    .lane_difference  (lane_difference),
    .lane_borrow      (lane_borrow),
    .compare_valid    (compare_valid),
    .compare_first    (compare_first),
    .compare_last     (compare_last),
    .compare_count    (compare_count),
    .compare_data     (compare_data),
    .candidate_length (candidate_length),
    .defer_length     (defer_length),
    .candidate_offset (candidate_offset)
  );

  // E6 MATCH SELECTION
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_count;
  logic        beat_first;
  logic        beat_last;
  logic [1:0]  match_valid;
  logic [5:0]  match_lane;
  logic [23:0] match_offset;
  logic [5:0]  match_length;

  lz4_match_select u_select (
    .clk              (front_clk),
    .reset_n          (reset_n),
    .compare_valid    (compare_valid),
    .compare_first    (compare_first),
    .compare_last     (compare_last),
    .compare_count    (compare_count),
    .compare_data     (compare_data),
    .candidate_length (candidate_length),
    .defer_length     (defer_length),
    .candidate_offset (candidate_offset),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_count       (beat_count),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .match_valid      (match_valid),
    .match_lane       (match_lane),
    .match_offset     (match_offset),
    .match_length     (match_length)
  );

  assign pipeline_busy = hash_valid || hash_sweep || arbiter_valid || arbiter_sweep || dictionary_valid || crossbar_valid || compare_valid || beat_valid;

  // E7 AND E8 TAIL
  // The tail takes the reset pin, because its port flops must clear in the first reset cycle.
  lz4_tail u_tail (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_count   (beat_count),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .match_valid  (match_valid),
    .match_lane   (match_lane),
    .match_offset (match_offset),
    .match_length (match_length),
    .tail_ready   (tail_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .lane_sent    (lane_sent),
    .done_valid   (done_valid),
    .done_size    (done_size)
  );

  // CHECKS
  // The tail's flow rule counts on this latency: a beat issues in a cycle with tail_ready high
  // and reaches the tail six cycles later, or seven at the deep level, whose second round follows.
  property beat_after_ready;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      beat_valid |-> ($past(tail_ready, 6) || (block_level[1] && $past(tail_ready, 7)));
  endproperty
  assert property (beat_after_ready);

endmodule
