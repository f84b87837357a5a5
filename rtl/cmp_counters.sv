// Block, byte and stall counters of the core, read through the register slave.
module cmp_counters (
  input  logic             clk,
  input  logic             reset_n,

  // EVENTS
  input  logic [5:0]       block_start,
  input  logic [5:0][1:0]  block_level,
  input  logic             in_beat,
  input  logic [63:0]      in_keep,
  input  logic             out_valid,
  input  logic             out_ready,
  input  logic [63:0]      out_keep,

  // COUNTS
  output logic [31:0]      blocks_fast,
  output logic [31:0]      blocks_normal,
  output logic [31:0]      blocks_deep,
  output logic [31:0]      in_bytes,
  output logic [31:0]      out_bytes,
  output logic [31:0]      stall_cycles
);

  function automatic logic [3:0] byte_count(input logic [7:0] keep);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(keep[i]);
    end
    return count;
  endfunction

  logic [7:0][3:0] in_groups;
  logic [7:0][3:0] out_groups;
  logic [6:0]      in_increment;
  logic [6:0]      out_increment;
  logic [2:0]      fast_increment;
  logic [2:0]      normal_increment;
  logic [2:0]      deep_increment;
  logic            stall;

  logic [6:0]      in_sum;
  logic [6:0]      out_sum;
  logic [2:0]      fast_sum;
  logic [2:0]      normal_sum;
  logic [2:0]      deep_sum;

  always_comb begin
    in_sum     = '0;
    out_sum    = '0;
    fast_sum   = '0;
    normal_sum = '0;
    deep_sum   = '0;
    for (int g = 0; g < 8; g++) begin
      in_sum  = in_sum + 7'(in_groups[g]);
      out_sum = out_sum + 7'(out_groups[g]);
    end
    for (int e = 0; e < 6; e++) begin
      fast_sum   = fast_sum + 3'(block_start[e] && (block_level[e] == 2'd0));
      normal_sum = normal_sum + 3'(block_start[e] && (block_level[e] == 2'd1));
      deep_sum   = deep_sum + 3'(block_start[e] && block_level[e][1]);
    end
  end

  // BYTE COUNTS PER 8-BYTE GROUP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_groups  <= '0;
      out_groups <= '0;
      stall      <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        in_groups[g]  <= in_beat ? byte_count(in_keep[8*g +: 8]) : 4'd0;
        out_groups[g] <= (out_valid && out_ready) ? byte_count(out_keep[8*g +: 8]) : 4'd0;
      end
      stall <= out_valid && !out_ready;
    end
  end

  // INCREMENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_increment     <= '0;
      out_increment    <= '0;
      fast_increment   <= '0;
      normal_increment <= '0;
      deep_increment   <= '0;
    end else begin
      in_increment     <= in_sum;
      out_increment    <= out_sum;
      fast_increment   <= fast_sum;
      normal_increment <= normal_sum;
      deep_increment   <= deep_sum;
    end
  end

  // COUNTERS
  // Each count is kept as two 16-bit halves with the carry between them registered, so that
  // no adder is longer than 16 bits. The outputs add the carry still on its way.
  localparam int COUNTS = 6;

  logic [COUNTS-1:0][6:0]  increment;
  logic [COUNTS-1:0][15:0] low;
  logic [COUNTS-1:0][15:0] high;
  logic [COUNTS-1:0]       carry;
  logic [COUNTS-1:0][31:0] count;

  assign increment[0] = 7'(fast_increment);
  assign increment[1] = 7'(normal_increment);
  assign increment[2] = 7'(deep_increment);
  assign increment[3] = in_increment;
  assign increment[4] = out_increment;
  assign increment[5] = 7'(stall);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low   <= '0;
      high  <= '0;
      carry <= '0;
    end else begin
      for (int c = 0; c < COUNTS; c++) begin
        {carry[c], low[c]} <= 17'(low[c]) + 17'(increment[c]);
        high[c]            <= high[c] + 16'(carry[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTS; c++) begin
      count[c] = {high[c] + 16'(carry[c]), low[c]};
    end
  end

  assign blocks_fast   = count[0];
  assign blocks_normal = count[1];
  assign blocks_deep   = count[2];
  assign in_bytes      = count[3];
  assign out_bytes     = count[4];
  assign stall_cycles  = count[5];

endmodule
