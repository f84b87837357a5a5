// Compressed output link: the registered port, sent from the packer's store under a registered copy of ready.
module lz4_output (
  input  logic        clk,
  input  logic        rst_n,              // engine pin, clears out_valid in the first reset cycle
  input  logic        reset_n,            // registered copy of rst_n
  input  logic        test_enable,
  input  logic        word_ready,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_keep,
  input  logic        word_last,
  output logic        word_send,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  input  logic        out_ready,
  output logic        last_sent           // out_valid with out_last, from a flop of its own
);

  // The packer's store holds a word until it is sent, so the link needs no FIFO of its own. The
  // engine reads a copy of the last word's send, which keeps its logic off the port flops. Only
  // the flops that must clear in the first reset cycle take the pin, so that its load stays small.
  logic ready_copy;

  assign word_send = ready_copy && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      ready_copy <= out_ready;
      out_valid <= word_send;
      if (word_send) begin
        out_last <= word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_keep <= '0;
      last_sent <= 1'b0;
    end else begin
      last_sent <= word_send && word_last;
      if (word_send) begin
        out_keep <= word_keep;
      end
    end
  end

  // The data flops have a clock gate in place of an enable
  logic data_clk;

  cmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_send),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= word_data;
  end

endmodule
