// Hash stage: bank and index of the eight positions of an issued round.
module lz4_hash (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        issue_valid,
  input  logic        issue_sweep,
  input  logic        issue_second,
  input  logic        issue_final,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic [3:0]  issue_count,
  input  logic [8:0]  issue_beat,
  input  logic [7:0]  issue_lookup,
  input  logic [63:0] issue_data,
  input  logic [47:0] issue_next,
  output logic        hash_valid,
  output logic        hash_sweep,
  output logic        hash_second,
  output logic        hash_final,
  output logic        hash_first,
  output logic        hash_last,
  output logic [3:0]  hash_count,
  output logic [8:0]  hash_beat,
  output logic [7:0]  hash_lookup,
  output logic [63:0] hash_data,
  output logic [47:0] hash_next,
  output logic [2:0]  hash_bank [8],
  output logic [6:0]  hash_index [8]
);

  // HASH
  logic [111:0] beat_bytes;
  logic [31:0]  word [8];
  logic [9:0]   mixed [8];

  assign beat_bytes = {issue_next, issue_data};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word[i] = beat_bytes[8 * i +: 32];
      mixed[i] = word[i][9:0] ^ word[i][19:10] ^ word[i][29:20] ^ {8'd0, word[i][31:30]};
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hash_valid <= 1'b0;
      hash_sweep <= 1'b0;
    end else begin
      hash_valid <= issue_valid;
      hash_sweep <= issue_sweep;
    end
  end

  always_ff @(posedge clk) begin
    hash_second <= issue_second;
    hash_final <= issue_final;
    hash_first <= issue_first;
    hash_last <= issue_last;
    hash_count <= issue_count;
    hash_beat <= issue_beat;
    hash_lookup <= issue_lookup;
    hash_data <= issue_data;
    hash_next <= issue_next;
    for (int i = 0; i < 8; i++) begin
      hash_bank[i] <= mixed[i][2:0];
      hash_index[i] <= mixed[i][9:3];
    end
  end

endmodule
