// Holds the engine's register-file clock gates to the reset rule: every gate is open while the reset is asserted.
`timescale 1ps/1ps
module gate_reset_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #400 clk = !clk;

  lz4_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_data    ('0),
    .in_keep    ('0),
    .in_last    (1'b0),
    .in_level   ('0),
    .in_ready   (),
    .out_valid  (),
    .out_data   (),
    .out_keep   (),
    .out_last   (),
    .out_ready  (2'b11),
    .done_valid (),
    .done_size  (),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // GATE ENABLES
  logic [7:0] way0_open;
  logic [7:0] way1_read_open;
  logic [7:0] way1_write_open;
  logic [3:0] history_read_open;
  logic [3:0] history_write_open;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign way0_open[b] = dut.u_dictionary.g_bank[b].u_way0.g_shared.u_gate.enable;
    assign way1_read_open[b] = dut.u_dictionary.g_bank[b].u_way1.g_ports.u_read_gate.enable;
    assign way1_write_open[b] = dut.u_dictionary.g_bank[b].u_way1.g_ports.u_write_gate.enable;
  end

  for (genvar m = 0; m < 4; m++) begin : g_history
    assign history_read_open[m] = dut.u_tail.u_history.g_macro[m].u_sram.g_ports.u_read_gate.enable;
    assign history_write_open[m] = dut.u_tail.u_history.g_macro[m].u_sram.g_ports.u_write_gate.enable;
  end

  // RESET
  // The pin is registered twice on the way to the history (engine, then tail), so the
  // gates are judged from the fourth edge of the reset on.
  int errors = 0;
  int checked = 0;

  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    repeat (8) begin
      @(negedge clk);
      checked++;
      if (way0_open !== '1 || way1_read_open !== '1 || way1_write_open !== '1 ||
          history_read_open !== '1 || history_write_open !== '1) begin
        errors++;
        $display("GATE RESET closed in reset: way0 %b, way1 read %b, way1 write %b, history read %b, history write %b",
          way0_open, way1_read_open, way1_write_open, history_read_open, history_write_open);
      end
    end
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (errors == 0) begin
      $display("GATE RESET PASS: 32 macro clock gates open in %0d cycles of reset", checked);
    end else begin
      $error("GATE RESET FAIL: %0d cycles with a closed gate", errors);
    end
    $finish;
  end

endmodule
