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
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocks_fast   <= '0;
      blocks_normal <= '0;
      blocks_deep   <= '0;
      in_bytes      <= '0;
      out_bytes     <= '0;
      stall_cycles  <= '0;
    end else begin
      blocks_fast   <= blocks_fast + 32'(fast_increment);
      blocks_normal <= blocks_normal + 32'(normal_increment);
      blocks_deep   <= blocks_deep + 32'(deep_increment);
      in_bytes      <= in_bytes + 32'(in_increment);
      out_bytes     <= out_bytes + 32'(out_increment);
      stall_cycles  <= stall_cycles + 32'(stall);
    end
  end

endmodule
