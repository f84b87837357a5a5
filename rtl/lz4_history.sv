// History ring of 512 words, interleaved over four macros by the low two bits of the word address.
module lz4_history (
  input  logic             clk,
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
      .read_enable   (read_enable[macro]),
      .read_address  (read_row[macro]),
      .read_data     (read_data[macro]),
      .write_enable  (write_enable && (write_word[1:0] == macro)),
      .write_address (write_word[8:2]),
      .write_data    (write_data)
    );
  end

endmodule
