// Four-state check of the top: no control output is unknown after both resets, after each reset alone, or with one short block.
`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real CLK_NS        = 0.8;
  localparam real HCLK_NS       = 2.5;
  localparam int  RESET_CYCLES  = 16;     // clk cycles of rst_n low
  localparam int  HRESET_CYCLES = 8;      // hclk cycles of hresetn low
  localparam int  SETTLE_CYCLES = 400;    // dictionary clear, credits and the first register copy
  localparam int  BLOCK_BYTES   = 100;
  localparam int  BLOCK_LIMIT   = 4000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic [2:0]   s_axis_tid;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [5:0]   s_axis_credit;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [7:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [15:0]  dma_queue_depth;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

  esterhazy_cmp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tid      (s_axis_tid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_credit   (s_axis_credit),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tdest    (m_axis_tdest),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .dma_queue_depth (dma_queue_depth),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_in         (17'h00000),
    .scan_out        (scan_out)
  );

  // The two clocks start at unrelated phases
  initial begin
    #(0.01);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(0.37);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // CHECKS
  // Outputs are sampled in the middle of each cycle of their clock, each
  // domain from the end of its first reset on.
  longint cycle = 0;
  longint hcycle = 0;
  bit     core_checking = 1'b0;
  bit     bus_checking = 1'b0;
  int     errors = 0;
  string  phase = "both resets";

  always @(posedge clk) cycle++;
  always @(posedge hclk) hcycle++;

  task automatic unknown(input string name, input string value);
    errors++;
    if (errors <= 30) begin
      $display("clk cycle %0d, hclk cycle %0d (%s): %s is unknown (%s)", cycle, hcycle, phase, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(s_axis_credit)) unknown("s_axis_credit", $sformatf("%b", s_axis_credit));
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tkeep)) unknown("m_axis_tkeep", $sformatf("%h", m_axis_tkeep));
    end
  end

  always @(negedge hclk) begin
    if (bus_checking) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // REGISTER READS
  // Address phase from one falling edge of hclk, data sampled at the next one.
  int reads = 0;

  task automatic ahb_read(input logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    reads++;
    if ($isunknown(ahb_hrdata)) begin
      unknown($sformatf("ahb_hrdata of a read of 0x%03h", address), $sformatf("%h", ahb_hrdata));
    end
  endtask

  task automatic read_registers();
    ahb_read(12'h000);
    ahb_read(12'h004);
    ahb_read(12'h008);
    ahb_read(12'h01C);
    ahb_read(12'h02C);
    ahb_read(12'h030);
  endtask

  // INPUT STREAM
  // Credits seen in one cycle are spent from the next one on; all are dropped
  // while s_axis_tready is low.
  logic [511:0] beat_data[$];
  logic [63:0]  beat_keep[$];
  int           credits = 0;
  int           beats_sent = 0;
  int           beats_queued = 0;
  int           blocks_out = 0;
  int           beats_out = 0;

  always @(negedge clk) begin
    if (s_axis_tready !== 1'b1) begin
      credits = 0;
      s_axis_tvalid <= 1'b0;
    end else if ((credits > 0) && (beats_sent < beats_queued)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_data[beats_sent];
      s_axis_tkeep <= beat_keep[beats_sent];
      s_axis_tlast <= (beats_sent == beats_queued - 1);
      s_axis_tid <= 3'd0;
      beats_sent++;
      credits--;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tkeep <= '0;
      s_axis_tlast <= 1'b0;
    end
    if ((s_axis_tready === 1'b1) && (s_axis_credit[0] === 1'b1)) begin
      credits++;
    end
    if (core_checking && (m_axis_tvalid === 1'b1)) begin
      beats_out++;
      if (m_axis_tlast === 1'b1) begin
        blocks_out++;
      end
    end
  end

  task automatic send_block();
    string text;
    int    blocks_before;
    text = "the top cuts blocks and merges them; the top cuts blocks and merges them, then ends with literals.";
    beat_data.delete();
    beat_keep.delete();
    for (int beat = 0; beat * 64 < BLOCK_BYTES; beat++) begin
      logic [511:0] data;
      logic [63:0]  keep;
      data = '0;
      keep = '0;
      for (int b = 0; b < 64; b++) begin
        if (beat * 64 + b < BLOCK_BYTES) begin
          data[8 * b +: 8] = text[(beat * 64 + b) % text.len()];
          keep[b] = 1'b1;
        end
      end
      beat_data.push_back(data);
      beat_keep.push_back(keep);
    end
    blocks_before = blocks_out;
    beats_sent = 0;
    beats_queued = beat_data.size();
    for (int waited = 0; blocks_out == blocks_before; waited++) begin
      if (waited == BLOCK_LIMIT) begin
        $display("XCHECK timeout (%s): block of %0d bytes not out after %0d cycles (%0d of %0d beats sent)",
                 phase, BLOCK_BYTES, BLOCK_LIMIT, beats_sent, beats_queued);
        errors++;
        break;
      end
      @(posedge clk);
    end
    beats_queued = 0;
    beats_sent = 0;
  endtask

  task automatic release_core();
    @(posedge clk);
    #(0.3 * CLK_NS);
    rst_n = 1'b1;
    core_checking = 1'b1;
  endtask

  task automatic release_bus();
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b1;
    bus_checking = 1'b1;
  endtask

  initial begin
    // All state starts unknown; both resets are applied from the first edge. The design's assertions
    // wait for the end of the first reset, since an unknown reset does not disable them.
    $assertoff;
    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tid = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    dma_queue_depth = 16'h0100;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    repeat (RESET_CYCLES) @(posedge clk);
    release_core();
    release_bus();
    $asserton;
    phase = "idle after both resets";
    repeat (SETTLE_CYCLES) @(posedge clk);
    read_registers();
    phase = "one short block after both resets";
    send_block();
    read_registers();

    phase = "rst_n alone";
    @(posedge clk);
    #(0.3 * CLK_NS);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    release_core();
    phase = "idle after rst_n alone";
    read_registers();
    repeat (SETTLE_CYCLES) @(posedge clk);
    read_registers();
    phase = "one short block after rst_n alone";
    send_block();

    phase = "hresetn alone";
    @(posedge hclk);
    #(0.4);
    hresetn = 1'b0;
    repeat (HRESET_CYCLES) @(posedge hclk);
    release_bus();
    phase = "first access after hresetn alone";
    read_registers();
    repeat (SETTLE_CYCLES) @(posedge clk);
    phase = "one short block after hresetn alone";
    send_block();
    read_registers();
    repeat (100) @(posedge clk);

    $display("XCHECK esterhazy_cmp: %0d clk cycles, %0d hclk cycles, %0d blocks and %0d beats out, %0d reads, %0d unknown control outputs",
             cycle, hcycle, blocks_out, beats_out, reads, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("four-state check of esterhazy_cmp failed");
    end
    $finish;
  end

endmodule
