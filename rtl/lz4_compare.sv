// Candidate of each lane from the compares of both ways, with its offset and lazy threshold.
module lz4_compare (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  block_level,
  input  logic        crossbar_valid,
  input  logic        crossbar_second,
  input  logic        crossbar_final,
  input  logic        crossbar_first,
  input  logic        crossbar_last,
  input  logic [3:0]  crossbar_count,
  input  logic [63:0] crossbar_data,
  input  logic [7:0]  crossbar_won,
  input  logic        crossbar_near,
  input  logic [5:0]  lane_equal [8][2],
  input  logic [1:0]  lane_current [8],
  input  logic [1:0]  lane_low_reach [8],
  input  logic [1:0]  lane_floor_above [8],
  input  logic [1:0]  lane_floor_level [8],
  input  logic [2:1]  lane_above [8][2],
  input  logic [2:1]  lane_level [8][2],
  input  logic [11:0] lane_difference [8][2],
  input  logic [1:0]  lane_borrow [8],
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

  // WINDOW
  // The entry is reachable when its position is at least the window floor, joined from the
  // 3-bit group compares of the crossbar stage.
  logic [1:0] reach_low [8];                 // bits 8:0 at least the floor's
  logic [1:0] reachable [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 2; w++) begin
        reach_low[i][w] = lane_above[i][w][2] || (lane_level[i][w][2] && lane_above[i][w][1]) ||
                          (lane_level[i][w][2] && lane_level[i][w][1] && lane_low_reach[i][w]);
        reachable[i][w] = crossbar_near || lane_floor_above[i][w] || (lane_floor_level[i][w] && reach_low[i][w]);
      end
    end
  end

  // WAY LENGTHS
  // Each way's length is kept as a thermometer (4, 5 and 6 bytes reached), so the longer way is
  // the OR of the two and the choice between them is a short compare.
  logic [2:0] reach [8][2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 2; w++) begin
        reach[i][w][0] = crossbar_won[i] && lane_current[i][w] && reachable[i][w] && &lane_equal[i][w][3:0];
        reach[i][w][1] = reach[i][w][0] && lane_equal[i][w][4];
        reach[i][w][2] = reach[i][w][1] && lane_equal[i][w][5];
      end
    end
  end

  // OFFSETS
  // The borrow of each 3-bit group comes from the group compares, so no carry runs through the
  // way choice.
  logic [11:0] distance [8][2];
  logic [3:1]  group_borrow [8][2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 2; w++) begin
        group_borrow[i][w][1] = lane_borrow[i][w];
        group_borrow[i][w][2] = lane_above[i][w][1] || (lane_level[i][w][1] && group_borrow[i][w][1]);
        group_borrow[i][w][3] = lane_above[i][w][2] || (lane_level[i][w][2] && group_borrow[i][w][2]);
        distance[i][w][2:0] = lane_difference[i][w][2:0];
        for (int g = 1; g < 4; g++) begin
          distance[i][w][3 * g +: 3] = lane_difference[i][w][3 * g +: 3] - 3'(group_borrow[i][w][g]);
        end
      end
    end
  end

  // A current-block entry always lies before the position that reads it
  for (genvar i = 0; i < 8; i++) begin : g_order
    for (genvar w = 0; w < 2; w++) begin : g_way
      ordered : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reach[i][w][0] |-> distance[i][w] != 12'd0);
    end
  end

  // LANE CANDIDATE
  // The fast level uses way 0 alone; the others take the longer way, way 0 on a tie.
  logic        both_ways;
  logic [2:0]  lane_reach [8];
  logic [7:0]  longer_way1;
  logic [2:0]  length [8];
  logic [2:0]  defer [8];
  logic [11:0] offset [8];

  assign both_ways = block_level != 2'd0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_reach[i] = reach[i][0] | (reach[i][1] & {3{both_ways}});
      longer_way1[i] = both_ways && |(reach[i][1] & ~reach[i][0]);
      if (lane_reach[i][2]) begin
        length[i] = 3'd6;
      end else if (lane_reach[i][1]) begin
        length[i] = 3'd5;
      end else if (lane_reach[i][0]) begin
        length[i] = 3'd4;
      end else begin
        length[i] = 3'd0;
      end
      defer[i] = both_ways ? length[i] + MARGIN : NEVER;
      offset[i] = longer_way1[i] ? distance[i][1] : distance[i][0];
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
        defer_length[i] <= defer[i];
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
