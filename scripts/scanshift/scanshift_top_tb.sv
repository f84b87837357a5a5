// Scan shift of the top's layout netlist with its engines: scan_en high, both clocks at 10 ns, functional inputs idle.
`timescale 1ns/1ps

module scanshift_top_tb;

  logic        clk = 1'b0;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  always #5 clk = ~clk;

  esterhazy_cmp dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (clk),
    .hresetn         (1'b1),
    .s_axis_tdata    (512'h0),
    .s_axis_tkeep    (64'h0),
    .s_axis_tid      (3'h0),
    .s_axis_tlast    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (),
    .s_axis_credit   (),
    .m_axis_tdata    (),
    .m_axis_tkeep    (),
    .m_axis_tdest    (),
    .m_axis_tlast    (),
    .m_axis_tvalid   (),
    .m_axis_tready   (1'b0),
    .dma_queue_depth (16'h0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'h0),
    .ahb_htrans      (2'h0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'h0),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scanshift_driver #(.CHAINS(17)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
