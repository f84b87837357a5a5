// Four-word receiver FIFO of a link registered at both ends, ready only while three entries are free.
module cmp_link_fifo #(
  parameter int WIDTH = 73
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  // LINK FROM THE SENDER
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_ready,

  // HEAD
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  wire  [WIDTH-1:0]      entry [4];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            fill;
  logic [2:0]            fill_held;     // after this cycle's word has arrived
  logic [2:0]            fill_taken;    // and the head has left
  logic [2:0]            fill_next;
  logic                  take;

  // The take comes late from the consumer, so it only selects between two prepared values
  assign take       = head_take && head_valid;
  assign fill_held  = fill + 3'(link_valid);
  assign fill_taken = fill_held - 3'd1;
  assign fill_next  = take ? fill_taken : fill_held;

  // A word is written up to three cycles after the ready that allowed it, so ready needs
  // three entries free after this cycle's word has left and this cycle's word has arrived
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      link_ready    <= 1'b0;
    end else begin
      if (link_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill       <= fill_next;
      link_ready <= take ? (fill_held <= 3'd2) : (fill_held <= 3'd1);
    end
  end

  // ENTRIES
  // The free entry under the write pointer takes the pins in every cycle, so link_valid from
  // the far end of the link reaches only the pointers and not the entries' clock gates.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    cmp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((write_pointer == 2'(i)) && (fill != 3'd4)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= link_data;
    end

    assign entry[i] = word;
  end

  assign head_valid = (fill != 3'd0);
  assign head_data  = entry[read_pointer];

  // CHECKS
  no_word_into_full_fifo : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    link_valid |-> (fill != 3'd4));

endmodule
