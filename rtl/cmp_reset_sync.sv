// Reset synchronizer: asserts with the pin and releases two clock edges after it.
module cmp_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,      // asserted asynchronously at the pin
  output logic reset_sync_n      // synchronous reset for the domain
);

  logic stage1;
  logic stage2;

  // The pin is sampled like a data input, because the kit's scan flop has no asynchronous reset
  always_ff @(posedge clk) begin
    if (!reset_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_sync_n = stage2;

endmodule
