// History ring of 512 words, interleaved over four macros by the low two bits of the word address.
module lz4_history (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             write_enable,
  input  logic [8:0]       write_word,
  input  logic [63:0]      write_data,
  input  logic [3:0]       read_enable,
  input  logic [3:0][6:0]  read_row,
  output logic [3:0][63:0] read_data
);

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    cmp_sram_128x64 u_sram (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_enable   (test_enable),
      .read_enable   (read_enable[macro]),
      .read_address  (read_row[macro]),
      .read_data     (read_data[macro]),
      .write_enable  (write_enable && (write_word[1:0] == macro)),
      .write_address (write_word[8:2]),
      .write_data    (write_data)
    );
  end

  // The ports of a history macro have gates of their own, so a read of the word being written
  // in the same cycle would see the two clock edges in no fixed order. No such read may occur.
  for (genvar macro = 0; macro < 4; macro++) begin : g_apart
    read_not_on_written_word : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      !(read_enable[macro] && write_enable && write_word[1:0] == macro && read_row[macro] == write_word[8:2]));
  end

endmodule
