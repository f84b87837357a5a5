// Compressed output link: a four-word FIFO in front of the registered port, sent under a registered ready.
module lz4_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_keep,
  input  logic        word_last,
  output logic        word_room,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  input  logic        out_ready
);

  // A word is sent in every cycle in which the registered copy of out_ready is high.
  logic        ready_copy;
  logic [63:0] fifo_data [4];
  logic [7:0]  fifo_keep [4];
  logic        fifo_last [4];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        send;

  assign fifo_count = fifo_write - fifo_read;
  assign send = ready_copy && (fifo_count != 3'd0);
  // the packer's word lands one cycle after it is granted room
  assign word_room = ({1'b0, fifo_count} + {3'd0, word_valid}) < 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
      fifo_write <= '0;
      fifo_read <= '0;
      out_valid <= 1'b0;
      out_keep <= '0;
      out_last <= 1'b0;
    end else begin
      ready_copy <= out_ready;
      if (send) begin
        out_keep <= fifo_keep[fifo_read[1:0]];
        out_last <= fifo_last[fifo_read[1:0]];
      end
      fifo_write <= fifo_write + {2'd0, word_valid};
      fifo_read <= fifo_read + {2'd0, send};
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      fifo_data[fifo_write[1:0]] <= word_data;
      fifo_keep[fifo_write[1:0]] <= word_keep;
      fifo_last[fifo_write[1:0]] <= word_last;
    end
    if (send) begin
      out_data <= fifo_data[fifo_read[1:0]];
    end
  end

  // CHECKS
  property fifo_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      word_valid |-> (fifo_count < 3'd4);
  endproperty
  assert property (fifo_no_overflow);

  property fifo_no_underflow;
    @(posedge clk) disable iff (!rst_n)
      send |-> (fifo_count != 3'd0);
  endproperty
  assert property (fifo_no_underflow);

endmodule
