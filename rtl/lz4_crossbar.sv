// Bank crossbar: each compare lane takes both ways of its bank, registered before the compare.
module lz4_crossbar (
  input  logic        clk,
  input  logic        reset_n,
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
  input  logic [2:0]  dictionary_lane_bank [8],
  input  logic [63:0] bank_way0 [8],
  input  logic [63:0] bank_way1 [8],
  output logic        crossbar_valid,
  output logic        crossbar_second,
  output logic        crossbar_final,
  output logic        crossbar_first,
  output logic        crossbar_last,
  output logic [3:0]  crossbar_count,
  output logic [8:0]  crossbar_beat,
  output logic [63:0] crossbar_data,
  output logic [47:0] crossbar_next,
  output logic [7:0]  crossbar_won,
  output logic [63:0] lane_way0 [8],
  output logic [63:0] lane_way1 [8]
);

  // LANE SELECT
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      lane_way0[i] <= bank_way0[dictionary_lane_bank[i]];
      lane_way1[i] <= bank_way1[dictionary_lane_bank[i]];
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
    crossbar_beat <= dictionary_beat;
    crossbar_data <= dictionary_data;
    crossbar_next <= dictionary_next;
  end

endmodule
