// Bank crossbar: each compare lane takes both ways of its bank and checks them against the beat.
module lz4_crossbar (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  block_window,
  input  logic [3:0]  block_tag,
  input  logic        dictionary_valid,
  input  logic        dictionary_second,
  input  logic        dictionary_final,
  input  logic        dictionary_first,
  input  logic        dictionary_last,
  input  logic [3:0]  dictionary_count,
  input  logic [8:0]  dictionary_beat,
  input  logic [63:0] dictionary_data,
  input  logic [47:0] dictionary_next,
  input  logic [7:0]  dictionary_won,
  input  logic [7:0]  dictionary_lane_select [8][2],
  input  logic [63:0] bank_way0 [8],
  input  logic [63:0] bank_way1 [8],
  output logic        crossbar_valid,
  output logic        crossbar_second,
  output logic        crossbar_final,
  output logic        crossbar_first,
  output logic        crossbar_last,
  output logic [3:0]  crossbar_count,
  output logic [63:0] crossbar_data,
  output logic [7:0]  crossbar_won,
  output logic        crossbar_near,                // the window reaches back to position 0
  output logic [5:0]  lane_equal [8][2],            // entry byte j equals beat byte i + j
  output logic [1:0]  lane_current [8],             // entry carries the block tag
  output logic [1:0]  lane_low_reach [8],           // entry position bits 2:0 at least i
  output logic [1:0]  lane_floor_above [8],         // entry position bits 11:9 above the window floor's
  output logic [1:0]  lane_floor_level [8],         // and equal to them
  output logic [2:1]  lane_above [8][2],            // entry position bits 8:3, by 3-bit group, above the lane's
  output logic [2:1]  lane_level [8][2],            // and equal to them
  output logic [11:0] lane_difference [8][2],       // lane position minus entry position, by 3-bit group
  output logic [1:0]  lane_borrow [8]               // borrow of the difference out of bits 2:0
);

  // LANE SELECT
  // The select arrives one-hot from registers, ahead of the macro data.
  logic [63:0] entry [8][2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry[i][0] = '0;
      entry[i][1] = '0;
      for (int b = 0; b < 8; b++) begin
        entry[i][0] = entry[i][0] | (bank_way0[b] & {64{dictionary_lane_select[i][0][b]}});
        entry[i][1] = entry[i][1] | (bank_way1[b] & {64{dictionary_lane_select[i][1][b]}});
      end
    end
  end

  // WINDOW FLOOR
  // The window is a whole number of 128-beat steps, so the floor of lane i differs from the lane's
  // position only in bits 11:10 and goes below 0 when floor_high is negative.
  logic [2:0] floor_high;
  logic [2:0] floor_top;

  assign floor_high = {1'b0, dictionary_beat[8:7]} - {1'b0, block_window} - 3'd1;
  assign floor_top = {floor_high[1:0], dictionary_beat[6]};

  // COMPARES
  // The entry comes from the macro late in the cycle, so only byte compares and 3-bit group
  // compares and differences follow it here. The compare stage joins the groups from registers,
  // which keeps every carry chain away from the macro read.
  logic [111:0] beat_bytes;
  logic [5:0]   equal [8][2];
  logic [1:0]   current [8];
  logic [1:0]   low_reach [8];
  logic [1:0]   floor_above [8];
  logic [1:0]   floor_level [8];
  logic [2:1]   above [8][2];
  logic [2:1]   level [8][2];
  logic [11:0]  difference [8][2];
  logic [1:0]   borrow [8];
  logic [2:0]   position [8][2][4];

  assign beat_bytes = {dictionary_next, dictionary_data};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 2; w++) begin
        for (int j = 0; j < 6; j++) begin
          equal[i][w][j] = entry[i][w][8 * j +: 8] == beat_bytes[8 * (i + j) +: 8];
        end
        for (int g = 0; g < 4; g++) begin
          position[i][w][g] = entry[i][w][48 + 3 * g +: 3];
        end
        current[i][w] = entry[i][w][63:60] == block_tag;
        low_reach[i][w] = position[i][w][0] >= 3'(i);
        borrow[i][w] = position[i][w][0] > 3'(i);
        floor_above[i][w] = position[i][w][3] > floor_top;
        floor_level[i][w] = position[i][w][3] == floor_top;
        difference[i][w][2:0] = 3'(i) - position[i][w][0];
        for (int g = 1; g < 4; g++) begin
          difference[i][w][3 * g +: 3] = dictionary_beat[3 * g - 3 +: 3] - position[i][w][g];
        end
        for (int g = 1; g < 3; g++) begin
          above[i][w][g] = position[i][w][g] > dictionary_beat[3 * g - 3 +: 3];
          level[i][w][g] = position[i][w][g] == dictionary_beat[3 * g - 3 +: 3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 2; w++) begin
        lane_equal[i][w] <= equal[i][w];
        lane_current[i][w] <= current[i][w];
        lane_low_reach[i][w] <= low_reach[i][w];
        lane_floor_above[i][w] <= floor_above[i][w];
        lane_floor_level[i][w] <= floor_level[i][w];
        lane_above[i][w] <= above[i][w];
        lane_level[i][w] <= level[i][w];
        lane_difference[i][w] <= difference[i][w];
        lane_borrow[i][w] <= borrow[i][w];
      end
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crossbar_valid <= 1'b0;
      crossbar_won <= '0;
    end else begin
      crossbar_valid <= dictionary_valid;
      crossbar_won <= dictionary_won;
    end
  end

  always_ff @(posedge clk) begin
    crossbar_second <= dictionary_second;
    crossbar_final <= dictionary_final;
    crossbar_first <= dictionary_first;
    crossbar_last <= dictionary_last;
    crossbar_count <= dictionary_count;
    crossbar_data <= dictionary_data;
    crossbar_near <= floor_high[2];
  end

endmodule
