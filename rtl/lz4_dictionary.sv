// Dictionary of eight banks of two ways, with insert, write bypass, sweep and clear.
module lz4_dictionary (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [3:0]  block_tag,
  input  logic        arbiter_valid,
  input  logic        arbiter_sweep,
  input  logic        arbiter_second,
  input  logic        arbiter_final,
  input  logic        arbiter_first,
  input  logic        arbiter_last,
  input  logic [3:0]  arbiter_count,
  input  logic [8:0]  arbiter_beat,
  input  logic [63:0] arbiter_data,
  input  logic [47:0] arbiter_next,
  input  logic [7:0]  arbiter_won,
  input  logic [2:0]  arbiter_lane_bank [8],
  input  logic [7:0]  arbiter_bank_read,
  input  logic [6:0]  arbiter_bank_index [8],
  input  logic [2:0]  arbiter_bank_lane [8],
  output logic        dictionary_valid,
  output logic        dictionary_second,
  output logic        dictionary_final,
  output logic        dictionary_first,
  output logic        dictionary_last,
  output logic [3:0]  dictionary_count,
  output logic [8:0]  dictionary_beat,
  output logic [63:0] dictionary_data,
  output logic [47:0] dictionary_next,
  output logic [7:0]  dictionary_won,
  output logic [7:0]  dictionary_lane_select [8][2],   // one-hot bank of each lane, a copy for each way
  output logic [63:0] bank_way0 [8],         // read data of the round in E4, after the bypass
  output logic [63:0] bank_way1 [8]
);

  // SWEEP POINTER
  // Advances one index per sweep round: 128 rounds clear every word after reset and ten
  // rounds follow each block. A sweep writes tag 0 and leaves the other bits as they come,
  // because only the tag tells an empty entry.
  logic [6:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_index <= '0;
    end else if (arbiter_sweep) begin
      sweep_index <= sweep_index + 7'd1;
    end
  end

  // INSERT INTO WAY 0
  // Way 0 is written in the read cycle, so the read returns the old entry and the next round
  // already reads the new one.
  logic [111:0] beat_bytes;
  logic [7:0]   insert_enable;
  logic [6:0]   insert_index [8];
  logic [63:0]  insert_entry [8];

  assign beat_bytes = {arbiter_next, arbiter_data};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      insert_enable[b] = arbiter_bank_read[b] || arbiter_sweep;
      insert_index[b] = arbiter_sweep ? sweep_index : arbiter_bank_index[b];
      insert_entry[b] = {block_tag, arbiter_beat, arbiter_bank_lane[b], beat_bytes[8 * arbiter_bank_lane[b] +: 48]};
      if (arbiter_sweep) begin
        insert_entry[b][63:60] = 4'd0;
      end
    end
  end

  // MOVE INTO WAY 1
  // The old way 0 entry reaches way 1 one cycle later. It keeps its tag only when it belongs
  // to this block, so a stale entry never survives a move.
  logic [7:0]  move_enable;
  logic [6:0]  move_index [8];
  logic        move_sweep;
  logic [63:0] move_entry [8];
  logic [63:0] read_way0 [8];
  logic [63:0] read_way1 [8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move_enable <= '0;
    end else begin
      move_enable <= insert_enable;
    end
  end

  always_ff @(posedge clk) begin
    move_sweep <= arbiter_sweep;
    for (int b = 0; b < 8; b++) begin
      move_index[b] <= insert_index[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      move_entry[b] = read_way0[b];
      if (move_sweep || read_way0[b][63:60] != block_tag) begin
        move_entry[b][63:60] = 4'd0;
      end
    end
  end

  // BYPASS
  // A read in the cycle of a way 1 write to the same word returns the old word; the next round
  // takes the written entry from a copy instead.
  logic [7:0]  bypass_hit;
  logic [63:0] bypass_entry [8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass_hit <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bypass_hit[b] <= arbiter_bank_read[b] && move_enable[b] && arbiter_bank_index[b] == move_index[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bypass_entry[b] <= move_entry[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_way0[b] = read_way0[b];
      bank_way1[b] = bypass_hit[b] ? bypass_entry[b] : read_way1[b];
    end
  end

  // MACROS
  // Way 0 reads and writes one word in the same cycle and needs the old entry, so both of its
  // ports take one gate. A way 1 read of the word being written is replaced by the bypass.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    cmp_sram_128x64 #(.SHARED_GATE(1'b1)) u_way0 (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_enable   (test_enable),
      .read_enable   (arbiter_bank_read[b]),
      .read_address  (arbiter_bank_index[b]),
      .read_data     (read_way0[b]),
      .write_enable  (insert_enable[b]),
      .write_address (insert_index[b]),
      .write_data    (insert_entry[b])
    );

    cmp_sram_128x64 u_way1 (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_enable   (test_enable),
      .read_enable   (arbiter_bank_read[b]),
      .read_address  (arbiter_bank_index[b]),
      .read_data     (read_way1[b]),
      .write_enable  (move_enable[b]),
      .write_address (move_index[b]),
      .write_data    (move_entry[b])
    );
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dictionary_valid <= 1'b0;
      dictionary_won <= '0;
    end else begin
      dictionary_valid <= arbiter_valid;
      dictionary_won <= arbiter_won;
    end
  end

  always_ff @(posedge clk) begin
    dictionary_second <= arbiter_second;
    dictionary_final <= arbiter_final;
    dictionary_first <= arbiter_first;
    dictionary_last <= arbiter_last;
    dictionary_count <= arbiter_count;
    dictionary_beat <= arbiter_beat;
    dictionary_data <= arbiter_data;
    dictionary_next <= arbiter_next;
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 2; w++) begin
        for (int b = 0; b < 8; b++) begin
          dictionary_lane_select[i][w][b] <= arbiter_lane_bank[i] == 3'(b);
        end
      end
    end
  end

endmodule
