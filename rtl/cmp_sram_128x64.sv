// One 128x64 register-file macro with a read port and a write port on one clock.
module cmp_sram_128x64 #(
  // One gate for both ports, where a read and a write meet on one word in one cycle and the
  // read must return the old word: the two clock pins then stay on one net.
  parameter bit SHARED_GATE = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,       // synchronous, of the clock's domain
  input  logic        test_enable,   // scan_en: opens every gate
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,     // valid the cycle after read_enable, held until the next read
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // CLOCK GATES
  // The macro's view charges every clock edge, so each port sees the clock only in the cycles
  // of its own access. The gates are open while the reset is asserted, as every other gate is.
  logic read_clk;
  logic write_clk;

  if (SHARED_GATE) begin : g_shared
    cmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_enable || write_enable || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    assign write_clk = read_clk;
  end else begin : g_ports
    cmp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    cmp_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );
  end

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
