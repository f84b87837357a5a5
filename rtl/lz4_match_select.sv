// Match selection, the one-cycle loop that carries the first uncovered lane from beat to beat.
module lz4_match_select (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        compare_valid,
  input  logic        compare_first,
  input  logic        compare_last,
  input  logic [3:0]  compare_count,
  input  logic [63:0] compare_data,
  input  logic [2:0]  candidate_length [8],
  input  logic [2:0]  defer_length [8],
  input  logic [11:0] candidate_offset [8],
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [3:0]  beat_count,
  output logic        beat_first,
  output logic        beat_last,
  output logic [1:0]  match_valid,
  output logic [5:0]  match_lane,           // {lane1, lane0}
  output logic [23:0] match_offset,         // {offset1, offset0}
  output logic [5:0]  match_length          // {length1, length0}
);

  // SELECTABLE LANES
  // The fast level gets an unreachable defer length from the compare stage, so no lane defers there.
  logic [7:0] selectable;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (p < 7 && candidate_length[(p + 1) % 8] >= defer_length[p]) begin
        selectable[p] = 1'b0;
      end else begin
        selectable[p] = candidate_length[p] != 3'd0;
      end
    end
  end

  // SECOND MATCH AFTER EACH LANE
  // Only a match at lanes 0 to 3 can end inside the beat, and the next one then starts at 4 or later.
  logic [7:0] second_hit [8];
  logic [7:0] second_any;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      second_hit[p] = '0;
      for (int q = 4; q < 8; q++) begin
        if (p < 4 && q - p >= int'(candidate_length[p]) && selectable[q]) begin
          second_hit[p][q] = 1'b1;
          for (int r = 4; r < q; r++) begin
            if (r - p >= int'(candidate_length[p]) && selectable[r]) begin
              second_hit[p][q] = 1'b0;
            end
          end
        end
      end
      second_any[p] = |second_hit[p];
    end
  end

  // SKIP AFTER EACH LANE
  // The lanes that the beat's last match covers in the next beat, for each lane as first match.
  logic [2:0] skip_own [8];
  logic [2:0] skip_after [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (p + int'(candidate_length[p]) > 8) begin
        skip_own[p] = 3'(p + int'(candidate_length[p]) - 8);
      end else begin
        skip_own[p] = 3'd0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      skip_after[p] = second_any[p] ? 3'd0 : skip_own[p];
      for (int q = 4; q < 8; q++) begin
        if (second_hit[p][q]) begin
          skip_after[p] = skip_after[p] | skip_own[q];
        end
      end
    end
  end

  // FIRST MATCH FROM EACH START
  // Every start lane the loop can carry (0 to 5) gets its outcome in parallel.
  logic [7:0] first_hit [6];
  logic [2:0] skip_next [6];

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      for (int p = 0; p < 8; p++) begin
        first_hit[s][p] = p >= s && selectable[p];
        for (int r = 0; r < p; r++) begin
          if (r >= s && selectable[r]) begin
            first_hit[s][p] = 1'b0;
          end
        end
      end
      skip_next[s] = '0;
      for (int p = 0; p < 8; p++) begin
        if (first_hit[s][p]) begin
          skip_next[s] = skip_next[s] | skip_after[p];
        end
      end
    end
  end

  // LOOP
  // The carried skip only picks one of the six outcomes.
  logic [2:0] skip;
  logic [2:0] start;
  logic [5:0] start_select;
  logic [7:0] match0_hit;
  logic [2:0] skip_taken;

  assign start = compare_first ? 3'd0 : skip;

  always_comb begin
    skip_taken = '0;
    match0_hit = '0;
    for (int s = 0; s < 6; s++) begin
      start_select[s] = start == 3'(s);
      if (start_select[s]) begin
        skip_taken = skip_taken | skip_next[s];
        match0_hit = match0_hit | first_hit[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skip <= '0;
    end else if (compare_valid) begin
      skip <= skip_taken;
    end
  end

  // SELECTIONS OF THIS BEAT
  logic [7:0]  match1_hit;
  logic [2:0]  match0_lane;
  logic [2:0]  match1_lane;
  logic [11:0] match0_offset;
  logic [11:0] match1_offset;
  logic [2:0]  match0_length;
  logic [2:0]  match1_length;

  always_comb begin
    match1_hit = '0;
    for (int p = 0; p < 8; p++) begin
      if (match0_hit[p]) begin
        match1_hit = match1_hit | second_hit[p];
      end
    end
    match0_lane = '0;
    match1_lane = '0;
    match0_offset = '0;
    match1_offset = '0;
    match0_length = '0;
    match1_length = '0;
    for (int p = 0; p < 8; p++) begin
      if (match0_hit[p]) begin
        match0_lane = match0_lane | 3'(p);
        match0_offset = match0_offset | candidate_offset[p];
        match0_length = match0_length | candidate_length[p];
      end
      if (match1_hit[p]) begin
        match1_lane = match1_lane | 3'(p);
        match1_offset = match1_offset | candidate_offset[p];
        match1_length = match1_length | candidate_length[p];
      end
    end
  end

  // BEAT RECORD
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      match_valid <= '0;
    end else begin
      beat_valid <= compare_valid;
      match_valid <= {|match1_hit, |match0_hit} & {2{compare_valid}};
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= compare_data;
    beat_count <= compare_count;
    beat_first <= compare_first;
    beat_last <= compare_last;
    match_lane <= {match1_lane, match0_lane};
    match_offset <= {match1_offset, match0_offset};
    match_length <= {match1_length, match0_length};
  end

endmodule
