// Level and window of every engine's next block, from the DMA queue depth and the engine's last compressed size.
module cmp_level_ctrl (
  input  logic              clk,
  input  logic              reset_n,

  // SIDEBAND
  input  logic [15:0]       dma_queue_depth,

  // ENGINE COMPLETION
  input  logic [5:0]        done_valid,
  input  logic [5:0][12:0]  done_size,

  // THRESHOLDS
  input  logic [2:0]        control,          // forced level in 2:1, force in 0
  input  logic [15:0]       depth_fast,
  input  logic [15:0]       depth_deep,
  input  logic [12:0]       size_poor,
  input  logic [12:0]       size_good,
  input  logic [5:0]        windows,
  input  logic              thresholds_changed,

  // DECISIONS
  output logic [5:0][3:0]   decision          // window in 3:2, level in 1:0
);

  localparam int ENGINES = 6;

  localparam logic [1:0] LEVEL_FAST   = 2'd0;
  localparam logic [1:0] LEVEL_NORMAL = 2'd1;
  localparam logic [1:0] LEVEL_DEEP   = 2'd2;

  logic [15:0]              depth;
  logic                     depth_fast_hit;
  logic                     depth_deep_hit;
  logic [1:0]               startup;
  logic                     start_event;

  logic [ENGINES-1:0]       done_seen;
  logic [ENGINES-1:0][12:0] last_size;
  logic [ENGINES-1:0]       size_poor_hit;
  logic [ENGINES-1:0]       size_good_hit;
  logic [ENGINES-1:0]       update;
  logic [ENGINES-1:0]       update_delayed;
  logic [ENGINES-1:0][1:0]  level;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      depth     <= '0;
      done_seen <= '0;
      last_size <= '0;
    end else begin
      depth     <= dma_queue_depth;
      done_seen <= done_valid;
      for (int e = 0; e < ENGINES; e++) begin
        if (done_valid[e]) begin
          last_size[e] <= done_size[e];
        end
      end
    end
  end

  // COMPARES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      depth_fast_hit <= 1'b0;
      depth_deep_hit <= 1'b0;
      size_poor_hit  <= '0;
      size_good_hit  <= '0;
    end else begin
      depth_fast_hit <= (depth >= depth_fast);
      depth_deep_hit <= (depth <= depth_deep);
      for (int e = 0; e < ENGINES; e++) begin
        size_poor_hit[e] <= (last_size[e] >= size_poor);
        size_good_hit[e] <= (last_size[e] <= size_good);
      end
    end
  end

  // DECISION
  // A decision is taken one cycle after its inputs changed, once the compares above hold them.
  // The first one waits for a sample of the depth from the pin.
  assign start_event = startup[0] && !startup[1];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      update[e] = done_seen[e] || thresholds_changed || start_event;
      if (control[0]) begin
        level[e] = (control[2:1] == 2'd3) ? LEVEL_DEEP : control[2:1];
      end else if (depth_fast_hit || size_poor_hit[e]) begin
        level[e] = LEVEL_FAST;
      end else if (depth_deep_hit && size_good_hit[e]) begin
        level[e] = LEVEL_DEEP;
      end else begin
        level[e] = LEVEL_NORMAL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      startup        <= '0;
      update_delayed <= '0;
      decision       <= '0;
    end else begin
      startup        <= {startup[0], 1'b1};
      update_delayed <= update;
      for (int e = 0; e < ENGINES; e++) begin
        if (update_delayed[e]) begin
          decision[e] <= {windows[2*level[e] +: 2], level[e]};
        end
      end
    end
  end

endmodule
