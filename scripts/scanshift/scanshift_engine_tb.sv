// Scan shift of the engine's layout netlist: scan_en high, 10 ns clock, functional inputs idle.
`timescale 1ns/1ps

module scanshift_engine_tb;

  logic        clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #5 clk = ~clk;

  lz4_engine dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_data    (64'h0),
    .in_keep    (8'h0),
    .in_last    (1'b0),
    .in_level   (8'h0),
    .in_ready   (),
    .out_valid  (),
    .out_data   (),
    .out_keep   (),
    .out_last   (),
    .out_ready  (2'b00),
    .done_valid (),
    .done_size  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scanshift_driver #(.CHAINS(16)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
