// Port traces of the six engines in a run of the top testbench: every transfer on an engine's links, with its cycle.
`timescale 1ns/1ps

module porttrace_tb;

  esterhazy_cmp_tb u_bench ();

  // Transfers are traced, and the design's assertions checked, from the end
  // of the first reset on, since an unknown reset does not disable them.
  logic active = 1'b0;

  initial begin
    $assertoff;
    wait (u_bench.rst_n === 1'b1);
    active = 1'b1;
    $asserton;
  end

  // SCAN
  // Every engine must take its functional inputs, so scan_en stays low from the start. Engines 1
  // to 5 take scan_in from the engine before them, which is not selected then.
  always @(negedge u_bench.clk) begin
    if ({u_bench.dut.u_engine0.scan_en, u_bench.dut.u_engine1.scan_en, u_bench.dut.u_engine2.scan_en,
         u_bench.dut.u_engine3.scan_en, u_bench.dut.u_engine4.scan_en, u_bench.dut.u_engine5.scan_en} !== 6'b0 ||
        u_bench.dut.u_engine0.scan_in !== 16'h0) begin
      $error("port trace: scan_en or the first engine's scan_in is not low");
    end
  end

  porttrace_port #(.INDEX(0)) u_trace0 (
    .clk        (u_bench.clk),
    .active     (active),
    .in_valid   (u_bench.dut.u_engine0.in_valid),
    .in_data    (u_bench.dut.u_engine0.in_data),
    .in_keep    (u_bench.dut.u_engine0.in_keep),
    .in_last    (u_bench.dut.u_engine0.in_last),
    .in_level   (u_bench.dut.u_engine0.in_level),
    .out_valid  (u_bench.dut.u_engine0.out_valid),
    .out_data   (u_bench.dut.u_engine0.out_data),
    .out_keep   (u_bench.dut.u_engine0.out_keep),
    .out_last   (u_bench.dut.u_engine0.out_last),
    .done_valid (u_bench.dut.u_engine0.done_valid),
    .done_size  (u_bench.dut.u_engine0.done_size)
  );

  porttrace_port #(.INDEX(1)) u_trace1 (
    .clk        (u_bench.clk),
    .active     (active),
    .in_valid   (u_bench.dut.u_engine1.in_valid),
    .in_data    (u_bench.dut.u_engine1.in_data),
    .in_keep    (u_bench.dut.u_engine1.in_keep),
    .in_last    (u_bench.dut.u_engine1.in_last),
    .in_level   (u_bench.dut.u_engine1.in_level),
    .out_valid  (u_bench.dut.u_engine1.out_valid),
    .out_data   (u_bench.dut.u_engine1.out_data),
    .out_keep   (u_bench.dut.u_engine1.out_keep),
    .out_last   (u_bench.dut.u_engine1.out_last),
    .done_valid (u_bench.dut.u_engine1.done_valid),
    .done_size  (u_bench.dut.u_engine1.done_size)
  );

  porttrace_port #(.INDEX(2)) u_trace2 (
    .clk        (u_bench.clk),
    .active     (active),
    .in_valid   (u_bench.dut.u_engine2.in_valid),
    .in_data    (u_bench.dut.u_engine2.in_data),
    .in_keep    (u_bench.dut.u_engine2.in_keep),
    .in_last    (u_bench.dut.u_engine2.in_last),
    .in_level   (u_bench.dut.u_engine2.in_level),
    .out_valid  (u_bench.dut.u_engine2.out_valid),
    .out_data   (u_bench.dut.u_engine2.out_data),
    .out_keep   (u_bench.dut.u_engine2.out_keep),
    .out_last   (u_bench.dut.u_engine2.out_last),
    .done_valid (u_bench.dut.u_engine2.done_valid),
    .done_size  (u_bench.dut.u_engine2.done_size)
  );

  porttrace_port #(.INDEX(3)) u_trace3 (
    .clk        (u_bench.clk),
    .active     (active),
    .in_valid   (u_bench.dut.u_engine3.in_valid),
    .in_data    (u_bench.dut.u_engine3.in_data),
    .in_keep    (u_bench.dut.u_engine3.in_keep),
    .in_last    (u_bench.dut.u_engine3.in_last),
    .in_level   (u_bench.dut.u_engine3.in_level),
    .out_valid  (u_bench.dut.u_engine3.out_valid),
    .out_data   (u_bench.dut.u_engine3.out_data),
    .out_keep   (u_bench.dut.u_engine3.out_keep),
    .out_last   (u_bench.dut.u_engine3.out_last),
    .done_valid (u_bench.dut.u_engine3.done_valid),
    .done_size  (u_bench.dut.u_engine3.done_size)
  );

  porttrace_port #(.INDEX(4)) u_trace4 (
    .clk        (u_bench.clk),
    .active     (active),
    .in_valid   (u_bench.dut.u_engine4.in_valid),
    .in_data    (u_bench.dut.u_engine4.in_data),
    .in_keep    (u_bench.dut.u_engine4.in_keep),
    .in_last    (u_bench.dut.u_engine4.in_last),
    .in_level   (u_bench.dut.u_engine4.in_level),
    .out_valid  (u_bench.dut.u_engine4.out_valid),
    .out_data   (u_bench.dut.u_engine4.out_data),
    .out_keep   (u_bench.dut.u_engine4.out_keep),
    .out_last   (u_bench.dut.u_engine4.out_last),
    .done_valid (u_bench.dut.u_engine4.done_valid),
    .done_size  (u_bench.dut.u_engine4.done_size)
  );

  porttrace_port #(.INDEX(5)) u_trace5 (
    .clk        (u_bench.clk),
    .active     (active),
    .in_valid   (u_bench.dut.u_engine5.in_valid),
    .in_data    (u_bench.dut.u_engine5.in_data),
    .in_keep    (u_bench.dut.u_engine5.in_keep),
    .in_last    (u_bench.dut.u_engine5.in_last),
    .in_level   (u_bench.dut.u_engine5.in_level),
    .out_valid  (u_bench.dut.u_engine5.out_valid),
    .out_data   (u_bench.dut.u_engine5.out_data),
    .out_keep   (u_bench.dut.u_engine5.out_keep),
    .out_last   (u_bench.dut.u_engine5.out_last),
    .done_valid (u_bench.dut.u_engine5.done_valid),
    .done_size  (u_bench.dut.u_engine5.done_size)
  );

endmodule
