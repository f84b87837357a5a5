// Gathers the words of each engine's two output lanes into 512-bit beats and sends whole beats, older blocks first.
module cmp_sequencer (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_enable,

  // ENGINE OUTPUT LANES
  input  logic [5:0][1:0]    out_valid,
  input  logic [5:0][127:0]  out_data,       // lane 1 in bits 127:64
  input  logic [5:0][15:0]   out_keep,       // lane 1 in bits 15:8
  input  logic [5:0][1:0]    out_last,
  output logic [5:0][1:0]    out_ready,

  // BINDING
  input  logic [5:0]         bind_engine,    // one-hot, for one cycle
  input  logic [7:0]         bind_tag,
  output logic [5:0]         next_lane_busy, // the lane of the engine's next block still holds a block

  // BEAT TO THE OUTPUT SLICE
  output logic               beat_valid,
  output logic [511:0]       beat_data,
  output logic [63:0]        beat_keep,
  output logic [7:0]         beat_dest,
  output logic               beat_last,
  input  logic               beat_ready
);

  localparam int ENGINES = 6;
  localparam int LANES   = 2 * ENGINES;     // lane 2e+l is lane l of engine e

  // LINK FIFOS
  logic [LANES-1:0]           head_valid;
  logic [LANES-1:0][72:0]     head_word;
  logic [LANES-1:0][63:0]     head_data;
  logic [LANES-1:0][7:0]      head_keep;
  logic [LANES-1:0]           head_last;
  logic [LANES-1:0]           move;

  for (genvar e = 0; e < ENGINES; e++) begin : g_link_engine
    for (genvar l = 0; l < 2; l++) begin : g_link_lane
      localparam int K = 2 * e + l;

      cmp_link_fifo #(
        .WIDTH (73)
      ) u_link_fifo (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (test_enable),
        .link_valid  (out_valid[e][l]),
        .link_data   ({out_last[e][l], out_keep[e][8*l +: 8], out_data[e][64*l +: 64]}),
        .link_ready  (out_ready[e][l]),
        .head_valid  (head_valid[K]),
        .head_data   (head_word[K]),
        .head_take   (move[K])
      );

      assign head_data[K] = head_word[K][63:0];
      assign head_keep[K] = head_word[K][71:64];
      assign head_last[K] = head_word[K][72];
    end
  end

  // BEAT ASSEMBLY
  logic [LANES-1:0][7:0]      word_present;
  logic [LANES-1:0][7:0]      word_write;
  wire  [63:0]                granted_word [LANES][8];   // the word if its lane is granted, else 0
  wire  [7:0]                 granted_keep [LANES][8];
  logic [LANES-1:0]           assembly_last;
  logic [LANES-1:0][7:0]      assembly_dest;
  logic [LANES-1:0][7:0]      position;      // one-hot word position of the next word
  logic [LANES-1:0]           complete;
  logic [LANES-1:0]           finish;

  // LANE TAGS
  logic [LANES-1:0][7:0]      tag_entry;
  logic [LANES-1:0]           lane_busy;     // bound, and its last word not yet taken
  logic [ENGINES-1:0]         bind_parity;   // lane of the engine's next block
  logic [LANES-1:0]           bind_lane;
  logic [LANES-1:0]           lane_end;      // the lane's last word is taken this cycle
  logic [LANES-1:0]           younger;       // the engine's other lane holds an older block

  // ARBITER
  logic [LANES-1:0]           after_last;    // lanes after the one taken last
  logic [LANES-1:0]           older_complete;
  logic [LANES-1:0]           younger_complete;
  logic [LANES-1:0]           older_after;
  logic [LANES-1:0]           younger_after;
  logic [3:0][LANES-1:0]      first;         // lowest lane of each request class
  logic [LANES-1:0]           pick;
  logic [LANES-1:0]           grant;
  logic                       stage_free;    // the beat stage is empty or its beat leaves now

  // Blocks alternate lanes, so while the lane of the next parity is busy it holds the older block
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int l = 0; l < 2; l++) begin
        bind_lane[2*e+l] = bind_engine[e] && (bind_parity[e] == 1'(l));
        younger[2*e+l]   = (bind_parity[e] != 1'(l)) && lane_busy[2*e+int'(bind_parity[e])];
      end
      next_lane_busy[e] = lane_busy[2*e+int'(bind_parity[e])];
    end
  end

  // Whole beats only: older lanes first, round-robin within each class from the lane after the
  // last grant. The four classes are searched side by side and only the result is chosen.
  always_comb begin
    older_complete   = complete & ~younger;
    younger_complete = complete & younger;
    older_after      = older_complete & after_last;
    younger_after    = younger_complete & after_last;
    first[0] = older_after & (~older_after + 12'd1);
    first[1] = older_complete & (~older_complete + 12'd1);
    first[2] = younger_after & (~younger_after + 12'd1);
    first[3] = younger_complete & (~younger_complete + 12'd1);
    if (|older_after) begin
      pick = first[0];
    end else if (|older_complete) begin
      pick = first[1];
    end else if (|younger_after) begin
      pick = first[2];
    end else begin
      pick = first[3];
    end
    grant = stage_free ? pick : '0;
  end

  // A finished beat leaves on its grant while the first word of the next one takes its place
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      move[k]     = head_valid[k] && (!complete[k] || grant[k]);
      finish[k]   = head_last[k] || position[k][7];
      lane_end[k] = move[k] && head_last[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position   <= {LANES{8'd1}};
      complete   <= '0;
      after_last <= '1;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (move[k]) begin
          position[k] <= finish[k] ? 8'd1 : {position[k][6:0], 1'b0};
          complete[k] <= finish[k];
        end else if (grant[k]) begin
          complete[k] <= 1'b0;
        end
      end
      if (|grant) begin
        after_last <= ~((grant << 1) - 12'd1);
      end
    end
  end

  // Each word of a beat has a clock gate in place of an enable on its 64 data flops
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < 8; p++) begin
        word_write[k][p] = move[k] && position[k][p];
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar p = 0; p < 8; p++) begin : g_word
      logic        word_clk;
      logic [63:0] data;
      logic [7:0]  keep;

      cmp_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_write[k][p]),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= head_data[k];
        keep <= head_keep[k];
      end

      // words past a block's last one leave as zeros rather than as a stale beat
      assign granted_word[k][p] = {64{grant[k] && word_present[k][p]}} & data;
      assign granted_keep[k][p] = {8{grant[k] && word_present[k][p]}} & keep;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (move[k]) begin
        assembly_last[k] <= head_last[k];
      end
      if (move[k] && position[k][0]) begin
        assembly_dest[k] <= tag_entry[k];
      end
    end
  end

  // A beat's first word clears the marks of the words after it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_present <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (move[k]) begin
          word_present[k] <= position[k][0] ? 8'd1 : (word_present[k] | position[k]);
        end
      end
    end
  end

  // LANE TAGS
  // Each lane frees on its own last word, so both lanes of an engine can free in one cycle.
  // Only the core reset returns the parity to lane 0, as it does in the engine.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_busy   <= '0;
      bind_parity <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (bind_lane[k]) begin
          lane_busy[k] <= 1'b1;
        end else if (lane_end[k]) begin
          lane_busy[k] <= 1'b0;
        end
      end
      bind_parity <= bind_parity ^ bind_engine;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (bind_lane[k]) begin
        tag_entry[k] <= bind_tag;
      end
    end
  end

  // BEAT SELECT
  logic [511:0] select_data;
  logic [63:0]  select_keep;
  logic [7:0]   select_dest;
  logic         select_last;

  always_comb begin
    select_data = '0;
    select_keep = '0;
    select_dest = '0;
    select_last = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < 8; p++) begin
        select_data[64*p +: 64] = select_data[64*p +: 64] | granted_word[k][p];
      end
      for (int p = 0; p < 8; p++) begin
        select_keep[8*p +: 8] = select_keep[8*p +: 8] | granted_keep[k][p];
      end
      select_dest = select_dest | ({8{grant[k]}} & assembly_dest[k]);
      select_last = select_last | (grant[k] && assembly_last[k]);
    end
  end

  // BEAT STAGE
  // The twelve-way select spans the whole sequencer, so the chosen beat is registered before
  // it goes to the output slice. A lane is granted while the stage is empty or its beat leaves.
  logic stage_clk;

  assign stage_free = !beat_valid || beat_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else if (stage_free) begin
      beat_valid <= |grant;
    end
  end

  cmp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    beat_data <= select_data;
    beat_keep <= select_keep;
    beat_dest <= select_dest;
    beat_last <= select_last;
  end

  // CHECKS
  for (genvar e = 0; e < ENGINES; e++) begin : g_check_engine
    no_bind_to_busy_lane : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      bind_engine[e] |-> !lane_busy[2*e+int'(bind_parity[e])]);
    both_lanes_end_together : cover property (@(posedge clk) disable iff (reset_n !== 1'b1)
      lane_end[2*e] && lane_end[2*e+1]);
  end

  for (genvar k = 0; k < LANES; k++) begin : g_check_lane
    no_word_on_free_lane : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      (out_valid[k/2][k%2] || head_valid[k]) |-> lane_busy[k]);
  end

endmodule
