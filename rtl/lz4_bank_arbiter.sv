// Bank arbitration: the lowest looked-up position of each bank wins the round.
module lz4_bank_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hash_valid,
  input  logic        hash_sweep,
  input  logic        hash_second,
  input  logic        hash_final,
  input  logic        hash_first,
  input  logic        hash_last,
  input  logic [3:0]  hash_count,
  input  logic [8:0]  hash_beat,
  input  logic [7:0]  hash_lookup,
  input  logic [63:0] hash_data,
  input  logic [47:0] hash_next,
  input  logic [2:0]  hash_bank [8],
  input  logic [6:0]  hash_index [8],
  output logic        arbiter_valid,
  output logic        arbiter_sweep,
  output logic        arbiter_second,
  output logic        arbiter_final,
  output logic        arbiter_first,
  output logic        arbiter_last,
  output logic [3:0]  arbiter_count,
  output logic [8:0]  arbiter_beat,
  output logic [63:0] arbiter_data,
  output logic [47:0] arbiter_next,
  output logic [7:0]  arbiter_won,          // per lane
  output logic [2:0]  arbiter_lane_bank [8],
  output logic [7:0]  arbiter_bank_read,    // per bank
  output logic [6:0]  arbiter_bank_index [8],
  output logic [2:0]  arbiter_bank_lane [8]
);

  // LANE ARBITRATION
  // The second round of the deep level goes to the lowest loser of the first, which is the
  // position with exactly one lower position in its bank.
  logic [7:0] request;
  logic [7:0] lower_one;
  logic [7:0] lower_two;
  logic [7:0] won;

  assign request = hash_lookup & {8{hash_valid}};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lower_one[i] = 1'b0;
      lower_two[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (request[j] && hash_bank[j] == hash_bank[i]) begin
          lower_two[i] = lower_two[i] | lower_one[i];
          lower_one[i] = 1'b1;
        end
      end
      if (hash_second) begin
        won[i] = request[i] && lower_one[i] && !lower_two[i];
      end else begin
        won[i] = request[i] && !lower_one[i];
      end
    end
  end

  // BANK VIEW
  logic [7:0] bank_read;
  logic [6:0] bank_index [8];
  logic [2:0] bank_lane [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = 1'b0;
      bank_index[b] = '0;
      bank_lane[b] = '0;
      for (int i = 0; i < 8; i++) begin
        if (won[i] && hash_bank[i] == 3'(b)) begin
          bank_read[b] = 1'b1;
          bank_index[b] = bank_index[b] | hash_index[i];
          bank_lane[b] = bank_lane[b] | 3'(i);
        end
      end
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arbiter_valid <= 1'b0;
      arbiter_sweep <= 1'b0;
      arbiter_won <= '0;
      arbiter_bank_read <= '0;
    end else begin
      arbiter_valid <= hash_valid;
      arbiter_sweep <= hash_sweep;
      arbiter_won <= won;
      arbiter_bank_read <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    arbiter_second <= hash_second;
    arbiter_final <= hash_final;
    arbiter_first <= hash_first;
    arbiter_last <= hash_last;
    arbiter_count <= hash_count;
    arbiter_beat <= hash_beat;
    arbiter_data <= hash_data;
    arbiter_next <= hash_next;
    for (int i = 0; i < 8; i++) begin
      arbiter_lane_bank[i] <= hash_bank[i];
    end
    for (int b = 0; b < 8; b++) begin
      arbiter_bank_index[b] <= bank_index[b];
      arbiter_bank_lane[b] <= bank_lane[b];
    end
  end

endmodule
