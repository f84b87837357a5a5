// Top level of the compression engine: input dispatch, six engines, output merge and the register slave.
module esterhazy_cmp (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // INPUT STREAM
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [5:0]   s_axis_credit,

  // OUTPUT STREAM
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [7:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // SIDEBAND
  input  logic [15:0]  dma_queue_depth,

  // REGISTER BUS
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // TEST
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // REGISTER RESET VALUES
  localparam logic [2:0]  CONTROL_RESET    = 3'h0;
  localparam logic [15:0] DEPTH_FAST_RESET = 16'h0800;
  localparam logic [15:0] DEPTH_DEEP_RESET = 16'h0040;
  localparam logic [12:0] SIZE_POOR_RESET  = 13'h0F00;
  localparam logic [12:0] SIZE_GOOD_RESET  = 13'h0800;
  localparam logic [5:0]  WINDOWS_RESET    = 6'h3C;

  localparam logic [66:0] THRESHOLD_RESET = {WINDOWS_RESET, SIZE_GOOD_RESET, SIZE_POOR_RESET,
                                             DEPTH_DEEP_RESET, DEPTH_FAST_RESET, CONTROL_RESET};

  // RESETS
  logic core_reset_n;
  logic bus_reset_n;

  // INGRESS TO DISPATCHER
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic [2:0]   beat_slot;
  logic         beat_last;
  logic         beat_take;
  logic         beat_stored;

  // ENGINE LINKS
  logic [5:0]         in_valid;
  logic [5:0][63:0]   in_data;
  logic [5:0][7:0]    in_keep;
  logic [5:0]         in_last;
  logic [5:0][7:0]    in_level;
  logic [5:0]         in_ready;
  logic [5:0][1:0]    out_valid;          // two output lanes an engine
  logic [5:0][127:0]  out_data;
  logic [5:0][15:0]   out_keep;
  logic [5:0][1:0]    out_last;
  logic [5:0][1:0]    out_ready;
  logic [5:0]         done_valid;
  logic [5:0][12:0]   done_size;
  logic [15:0]        scan_chain [0:5];   // scan_out of each engine

  // BINDING AND LEVELS
  logic [5:0]         next_lane_busy;
  logic [5:0]         bind_engine;
  logic [7:0]         bind_tag;
  logic [5:0]         block_start;
  logic [5:0][3:0]    decision;
  logic [5:0][1:0]    block_level;
  logic               release_valid;
  logic [7:0]         release_tag;

  // SEQUENCER TO OUTPUT SLICE
  logic         slice_valid;
  logic [511:0] slice_data;
  logic [63:0]  slice_keep;
  logic [7:0]   slice_dest;
  logic         slice_last;
  logic         slice_ready;

  // THRESHOLDS
  logic [2:0]   bus_control;
  logic [15:0]  bus_depth_fast;
  logic [15:0]  bus_depth_deep;
  logic [12:0]  bus_size_poor;
  logic [12:0]  bus_size_good;
  logic [5:0]   bus_windows;
  logic [66:0]  core_thresholds;
  logic         core_thresholds_changed;
  logic         core_thresholds_valid;

  // COUNTERS
  logic [31:0]  blocks_fast;
  logic [31:0]  blocks_normal;
  logic [31:0]  blocks_deep;
  logic [31:0]  in_bytes;
  logic [31:0]  out_bytes;
  logic [31:0]  stall_cycles;
  logic [191:0] bus_counters;

  // RESET SYNCHRONIZERS
  cmp_reset_sync u_core_reset (
    .clk          (clk),
    .reset_pin_n  (rst_n),
    .reset_sync_n (core_reset_n)
  );

  cmp_reset_sync u_bus_reset (
    .clk          (hclk),
    .reset_pin_n  (hresetn),
    .reset_sync_n (bus_reset_n)
  );

  // WEST COLUMN
  cmp_ingress u_ingress (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_slot     (beat_slot),
    .beat_last     (beat_last),
    .beat_take     (beat_take)
  );

  // SPINE
  cmp_dispatcher u_dispatcher (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_slot        (beat_slot),
    .beat_last        (beat_last),
    .beat_take        (beat_take),
    .beat_stored      (beat_stored),
    .input_ready      (s_axis_tready),
    .thresholds_valid (core_thresholds_valid),
    .credit           (s_axis_credit),
    .decision         (decision),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_keep          (in_keep),
    .in_last          (in_last),
    .in_level         (in_level),
    .in_ready         (in_ready),
    .next_lane_busy   (next_lane_busy),
    .bind_engine      (bind_engine),
    .bind_tag         (bind_tag),
    .block_start      (block_start),
    .release_valid    (release_valid),
    .release_tag      (release_tag)
  );

  cmp_level_ctrl u_level_ctrl (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .dma_queue_depth    (dma_queue_depth),
    .done_valid         (done_valid),
    .done_size          (done_size),
    .control            (core_thresholds[2:0]),
    .depth_fast         (core_thresholds[18:3]),
    .depth_deep         (core_thresholds[34:19]),
    .size_poor          (core_thresholds[47:35]),
    .size_good          (core_thresholds[60:48]),
    .windows            (core_thresholds[66:61]),
    .thresholds_changed (core_thresholds_changed),
    .decision           (decision)
  );

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      block_level[e] = in_level[e][1:0];
    end
  end

  cmp_counters u_counters (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .block_start   (block_start),
    .block_level   (block_level),
    .in_beat       (beat_stored),
    .in_keep       (beat_keep),
    .out_valid     (m_axis_tvalid),
    .out_ready     (m_axis_tready),
    .out_keep      (m_axis_tkeep),
    .blocks_fast   (blocks_fast),
    .blocks_normal (blocks_normal),
    .blocks_deep   (blocks_deep),
    .in_bytes      (in_bytes),
    .out_bytes     (out_bytes),
    .stall_cycles  (stall_cycles)
  );

  cmp_regs #(
    .CONTROL_RESET    (CONTROL_RESET),
    .DEPTH_FAST_RESET (DEPTH_FAST_RESET),
    .DEPTH_DEEP_RESET (DEPTH_DEEP_RESET),
    .SIZE_POOR_RESET  (SIZE_POOR_RESET),
    .SIZE_GOOD_RESET  (SIZE_GOOD_RESET),
    .WINDOWS_RESET    (WINDOWS_RESET)
  ) u_regs (
    .hclk          (hclk),
    .reset_n       (bus_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .control       (bus_control),
    .depth_fast    (bus_depth_fast),
    .depth_deep    (bus_depth_deep),
    .size_poor     (bus_size_poor),
    .size_good     (bus_size_good),
    .windows       (bus_windows),
    .blocks_fast   (bus_counters[31:0]),
    .blocks_normal (bus_counters[63:32]),
    .blocks_deep   (bus_counters[95:64]),
    .in_bytes      (bus_counters[127:96]),
    .out_bytes     (bus_counters[159:128]),
    .stall_cycles  (bus_counters[191:160])
  );

  cmp_cdc #(
    .THRESHOLD_RESET (THRESHOLD_RESET)
  ) u_cdc (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .hclk                    (hclk),
    .bus_reset_n             (bus_reset_n),
    .rst_n                   (rst_n),
    .hresetn                 (hresetn),
    .bus_thresholds          ({bus_windows, bus_size_good, bus_size_poor, bus_depth_deep, bus_depth_fast, bus_control}),
    .core_thresholds         (core_thresholds),
    .core_thresholds_changed (core_thresholds_changed),
    .core_thresholds_valid   (core_thresholds_valid),
    .core_counters           ({stall_cycles, out_bytes, in_bytes, blocks_deep, blocks_normal, blocks_fast}),
    .bus_counters            (bus_counters)
  );

  cmp_sequencer u_sequencer (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_keep       (out_keep),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .bind_engine    (bind_engine),
    .bind_tag       (bind_tag),
    .next_lane_busy (next_lane_busy),
    .beat_valid     (slice_valid),
    .beat_data      (slice_data),
    .beat_keep      (slice_keep),
    .beat_dest      (slice_dest),
    .beat_last      (slice_last),
    .beat_ready     (slice_ready)
  );

  // EAST COLUMN
  // The last beat of a block leaving frees its tag one cycle later, so m_axis_tready reaches one flop
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    release_tag <= m_axis_tdest;
  end

  cmp_output_slice u_output_slice (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .beat_valid    (slice_valid),
    .beat_data     (slice_data),
    .beat_keep     (slice_keep),
    .beat_dest     (slice_dest),
    .beat_last     (slice_last),
    .beat_ready    (slice_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ENGINES
  // Scan chain c runs from scan_in[c] through chain c of every engine in turn to scan_out[c].
  lz4_engine u_engine0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .in_valid   (in_valid[0]),
    .in_data    (in_data[0]),
    .in_keep    (in_keep[0]),
    .in_last    (in_last[0]),
    .in_level   (in_level[0]),
    .in_ready   (in_ready[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .out_keep   (out_keep[0]),
    .out_last   (out_last[0]),
    .out_ready  (out_ready[0]),
    .done_valid (done_valid[0]),
    .done_size  (done_size[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:0]),
    .scan_out   (scan_chain[0])
  );

  lz4_engine u_engine1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .in_valid   (in_valid[1]),
    .in_data    (in_data[1]),
    .in_keep    (in_keep[1]),
    .in_last    (in_last[1]),
    .in_level   (in_level[1]),
    .in_ready   (in_ready[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .out_keep   (out_keep[1]),
    .out_last   (out_last[1]),
    .out_ready  (out_ready[1]),
    .done_valid (done_valid[1]),
    .done_size  (done_size[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  lz4_engine u_engine2 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .in_valid   (in_valid[2]),
    .in_data    (in_data[2]),
    .in_keep    (in_keep[2]),
    .in_last    (in_last[2]),
    .in_level   (in_level[2]),
    .in_ready   (in_ready[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[2]),
    .out_keep   (out_keep[2]),
    .out_last   (out_last[2]),
    .out_ready  (out_ready[2]),
    .done_valid (done_valid[2]),
    .done_size  (done_size[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  lz4_engine u_engine3 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .in_valid   (in_valid[3]),
    .in_data    (in_data[3]),
    .in_keep    (in_keep[3]),
    .in_last    (in_last[3]),
    .in_level   (in_level[3]),
    .in_ready   (in_ready[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[3]),
    .out_keep   (out_keep[3]),
    .out_last   (out_last[3]),
    .out_ready  (out_ready[3]),
    .done_valid (done_valid[3]),
    .done_size  (done_size[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  lz4_engine u_engine4 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .in_valid   (in_valid[4]),
    .in_data    (in_data[4]),
    .in_keep    (in_keep[4]),
    .in_last    (in_last[4]),
    .in_level   (in_level[4]),
    .in_ready   (in_ready[4]),
    .out_valid  (out_valid[4]),
    .out_data   (out_data[4]),
    .out_keep   (out_keep[4]),
    .out_last   (out_last[4]),
    .out_ready  (out_ready[4]),
    .done_valid (done_valid[4]),
    .done_size  (done_size[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4])
  );

  lz4_engine u_engine5 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .in_valid   (in_valid[5]),
    .in_data    (in_data[5]),
    .in_keep    (in_keep[5]),
    .in_last    (in_last[5]),
    .in_level   (in_level[5]),
    .in_ready   (in_ready[5]),
    .out_valid  (out_valid[5]),
    .out_data   (out_data[5]),
    .out_keep   (out_keep[5]),
    .out_last   (out_last[5]),
    .out_ready  (out_ready[5]),
    .done_valid (done_valid[5]),
    .done_size  (done_size[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[4]),
    .scan_out   (scan_chain[5])
  );

  // The hclk chain is stitched through the top's own flops later
  assign scan_out[15:0] = scan_chain[5];
  assign scan_out[16]   = 1'b0;

endmodule
