// Gathers each engine's output words into 512-bit beats and sends whole beats round-robin, tagged with their block.
module cmp_sequencer (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_enable,

  // ENGINE OUTPUT LINKS
  input  logic [5:0]         out_valid,
  input  logic [5:0][63:0]   out_data,
  input  logic [5:0][7:0]    out_keep,
  input  logic [5:0]         out_last,
  output logic [5:0]         out_ready,

  // BINDING
  input  logic [5:0]         bind_engine,    // one-hot, for one cycle
  input  logic [7:0]         bind_tag,
  output logic [5:0]         engine_full,    // two unfinished blocks held

  // BEAT TO THE OUTPUT SLICE
  output logic               beat_valid,
  output logic [511:0]       beat_data,
  output logic [63:0]        beat_keep,
  output logic [7:0]         beat_dest,
  output logic               beat_last,
  input  logic               beat_ready
);

  localparam int ENGINES = 6;

  // LINK FIFOS
  logic [ENGINES-1:0]         head_valid;
  logic [ENGINES-1:0][72:0]   head_word;
  logic [ENGINES-1:0][63:0]   head_data;
  logic [ENGINES-1:0][7:0]    head_keep;
  logic [ENGINES-1:0]         head_last;
  logic [ENGINES-1:0]         move;

  for (genvar e = 0; e < ENGINES; e++) begin : g_link
    cmp_link_fifo #(
      .WIDTH (73)
    ) u_link_fifo (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .link_valid  (out_valid[e]),
      .link_data   ({out_last[e], out_keep[e], out_data[e]}),
      .link_ready  (out_ready[e]),
      .head_valid  (head_valid[e]),
      .head_data   (head_word[e]),
      .head_take   (move[e])
    );
    assign head_data[e] = head_word[e][63:0];
    assign head_keep[e] = head_word[e][71:64];
    assign head_last[e] = head_word[e][72];
  end

  // BEAT ASSEMBLY
  logic [ENGINES-1:0][7:0]    word_present;
  logic [ENGINES-1:0][7:0]    word_write;
  wire  [63:0]                granted_word [ENGINES][8];       // the word if its engine is granted, else 0
  wire  [7:0]                 granted_keep [ENGINES][8];
  logic [ENGINES-1:0]         assembly_last;
  logic [ENGINES-1:0][7:0]    assembly_dest;
  logic [ENGINES-1:0][7:0]    position;      // one-hot word position of the next word
  logic [ENGINES-1:0]         complete;
  logic [ENGINES-1:0]         finish;

  // BLOCK TAGS
  logic [ENGINES-1:0][1:0][7:0] tag_entry;
  logic [ENGINES-1:0]         tag_read;
  logic [ENGINES-1:0]         tag_write;
  logic [ENGINES-1:0][1:0]    tag_count;
  logic [ENGINES-1:0][7:0]    tag_head;
  logic [ENGINES-1:0]         tag_pop;

  // ARBITER
  logic [ENGINES-1:0]         after_last;    // engines after the one taken last
  logic [ENGINES-1:0]         masked;
  logic [ENGINES-1:0]         pick;
  logic [ENGINES-1:0]         grant;

  always_comb begin
    masked = complete & after_last;
    if (|masked) begin
      pick = masked & (~masked + 6'd1);
    end else begin
      pick = complete & (~complete + 6'd1);
    end
    grant = beat_ready ? pick : '0;
  end

  // A finished beat leaves on its grant while the first word of the next one takes its place
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      move[e]     = head_valid[e] && (!complete[e] || grant[e]);
      finish[e]   = head_last[e] || position[e][7];
      tag_head[e] = tag_entry[e][tag_read[e]];
      tag_pop[e]  = move[e] && head_last[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position   <= {ENGINES{8'd1}};
      complete   <= '0;
      after_last <= '1;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (move[e]) begin
          position[e] <= finish[e] ? 8'd1 : {position[e][6:0], 1'b0};
          complete[e] <= finish[e];
        end else if (grant[e]) begin
          complete[e] <= 1'b0;
        end
      end
      if (|grant) begin
        after_last <= ~((grant << 1) - 6'd1);
      end
    end
  end

  // Each word of a beat has a clock gate in place of an enable on its 64 data flops
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int p = 0; p < 8; p++) begin
        word_write[e][p] = move[e] && position[e][p];
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar p = 0; p < 8; p++) begin : g_word
      logic        word_clk;
      logic [63:0] data;
      logic [7:0]  keep;

      cmp_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_write[e][p]),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= head_data[e];
        keep <= head_keep[e];
      end

      // words past a block's last one leave as zeros rather than as a stale beat
      assign granted_word[e][p] = {64{grant[e] && word_present[e][p]}} & data;
      assign granted_keep[e][p] = {8{grant[e] && word_present[e][p]}} & keep;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (move[e]) begin
        assembly_last[e] <= head_last[e];
      end
      if (move[e] && position[e][0]) begin
        assembly_dest[e] <= tag_head[e];
      end
    end
  end

  // A beat's first word clears the marks of the words after it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_present <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (move[e]) begin
          word_present[e] <= position[e][0] ? 8'd1 : (word_present[e] | position[e]);
        end
      end
    end
  end

  // TAG FIFOS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_read  <= '0;
      tag_write <= '0;
      tag_count <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (bind_engine[e]) begin
          tag_write[e] <= !tag_write[e];
        end
        if (tag_pop[e]) begin
          tag_read[e] <= !tag_read[e];
        end
        tag_count[e] <= tag_count[e] + 2'(bind_engine[e]) - 2'(tag_pop[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (bind_engine[e]) begin
        tag_entry[e][tag_write[e]] <= bind_tag;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_full[e] = (tag_count[e] == 2'd2);
    end
  end

  // BEAT SELECT
  always_comb begin
    beat_valid = |grant;
    beat_data  = '0;
    beat_keep  = '0;
    beat_dest  = '0;
    beat_last  = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int p = 0; p < 8; p++) begin
        beat_data[64*p +: 64] = beat_data[64*p +: 64] | granted_word[e][p];
      end
      for (int p = 0; p < 8; p++) begin
        beat_keep[8*p +: 8] = beat_keep[8*p +: 8] | granted_keep[e][p];
      end
      beat_dest = beat_dest | ({8{grant[e]}} & assembly_dest[e]);
      beat_last = beat_last | (grant[e] && assembly_last[e]);
    end
  end

  // CHECKS
  for (genvar e = 0; e < ENGINES; e++) begin : g_check
    tag_fifo_never_overflows : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      bind_engine[e] |-> (tag_count[e] != 2'd2));
    word_belongs_to_a_block : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      move[e] |-> (tag_count[e] != 2'd0));
  end

endmodule
