// Prefix compare and window check of both ways per lane, giving each position's candidate.
module lz4_compare (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  block_level,
  input  logic [1:0]  block_window,
  input  logic [3:0]  block_tag,
  input  logic        crossbar_valid,
  input  logic        crossbar_second,
  input  logic        crossbar_final,
  input  logic        crossbar_first,
  input  logic        crossbar_last,
  input  logic [3:0]  crossbar_count,
  input  logic [8:0]  crossbar_beat,
  input  logic [63:0] crossbar_data,
  input  logic [47:0] crossbar_next,
  input  logic [7:0]  crossbar_won,
  input  logic [63:0] lane_way0 [8],
  input  logic [63:0] lane_way1 [8],
  output logic        compare_valid,          // the beat's last round is complete
  output logic        compare_first,
  output logic        compare_last,
  output logic [3:0]  compare_count,
  output logic [63:0] compare_data,
  output logic [2:0]  candidate_length [8],   // 0, or 4 to 6
  output logic [2:0]  defer_length [8],       // length the next lane must reach to defer this one
  output logic [11:0] candidate_offset [8]
);

  localparam logic [2:0] MARGIN = 3'd1;
  localparam logic [2:0] NEVER = 3'd7;       // no length reaches it, so the fast level never defers

  // WINDOW FLOOR
  // The window is a whole number of 128-beat steps, so the lowest position it reaches keeps the
  // low bits of the beat, and the compare need not wait for the offset.
  logic [2:0]   floor_high;

  assign floor_high = {1'b0, crossbar_beat[8:7]} - {1'b0, block_window} - 3'd1;

  // WAY CANDIDATES
  logic [111:0] beat_bytes;
  logic [63:0]  entry [8][2];
  logic [11:0]  distance [8][2];
  logic [2:0]   way_length [8][2];
  logic [5:0]   equal [8][2];
  logic [1:0]   current [8];                 // entry of this block
  logic [1:0]   reachable [8];               // within the window
  logic [1:0]   accept [8];

  assign beat_bytes = {crossbar_next, crossbar_data};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry[i][0] = lane_way0[i];
      entry[i][1] = lane_way1[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 2; w++) begin
        for (int j = 0; j < 6; j++) begin
          equal[i][w][j] = entry[i][w][8 * j +: 8] == beat_bytes[8 * (i + j) +: 8];
        end
        distance[i][w] = {crossbar_beat, 3'(i)} - entry[i][w][59:48];
        current[i][w] = entry[i][w][63:60] == block_tag;
        reachable[i][w] = floor_high[2] || entry[i][w][59:48] >= {floor_high[1:0], crossbar_beat[6:0], 3'(i)};
        accept[i][w] = crossbar_won[i] && current[i][w] && reachable[i][w] && &equal[i][w][3:0];
        if (!accept[i][w]) begin
          way_length[i][w] = 3'd0;
        end else if (!equal[i][w][4]) begin
          way_length[i][w] = 3'd4;
        end else if (!equal[i][w][5]) begin
          way_length[i][w] = 3'd5;
        end else begin
          way_length[i][w] = 3'd6;
        end
      end
    end
  end

  // A current-block entry always lies before the position that reads it
  for (genvar i = 0; i < 8; i++) begin : g_order
    for (genvar w = 0; w < 2; w++) begin : g_way
      ordered : assert property (@(posedge clk) disable iff (!reset_n) way_length[i][w] != 3'd0 |-> distance[i][w] != 12'd0);
    end
  end

  // LANE CANDIDATE
  // The fast level uses way 0 alone; the others take the longer way, way 0 on a tie.
  logic [2:0]  length [8];
  logic [11:0] offset [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (block_level != 2'd0 && way_length[i][1] > way_length[i][0]) begin
        length[i] = way_length[i][1];
        offset[i] = distance[i][1];
      end else begin
        length[i] = way_length[i][0];
        offset[i] = distance[i][0];
      end
    end
  end

  // STAGE REGISTERS
  // At the deep level the second round fills in the lanes that lost the first.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        candidate_length[i] <= '0;
      end
    end else begin
      compare_valid <= crossbar_valid && crossbar_final;
      for (int i = 0; i < 8; i++) begin
        if (crossbar_valid && (!crossbar_second || crossbar_won[i])) begin
          candidate_length[i] <= length[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (crossbar_valid && (!crossbar_second || crossbar_won[i])) begin
        defer_length[i] <= (block_level == 2'd0) ? NEVER : length[i] + MARGIN;
        candidate_offset[i] <= offset[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_first <= crossbar_first;
    compare_last <= crossbar_last;
    compare_count <= crossbar_count;
    compare_data <= crossbar_data;
  end

endmodule
