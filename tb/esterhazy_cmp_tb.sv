// Self-checking top-level testbench of esterhazy_cmp, one test per run chosen by +test=NAME.
`timescale 1ns/1ps

module esterhazy_cmp_tb;

  import lz4_tb_pkg::*;
  import cmp_tb_pkg::*;

  // SETTINGS

  string test_name;
  real   period_ns;
  int    seed;
  string cases_directory;
  longint max_cycles = 60000;

  // hclk rounds the crossings need: the specification's round trip is about 12
  localparam int ROUND_TRIP_HCLK = 16;

  // cycles from a 4 KB block's last beat leaving its slot buffer to the next block's first on the
  // same engine: the sweep of ten rounds less the three flops of the ready path
  localparam int MIN_BOUNDARY_CYCLES = 7;

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases_directory)) begin
      cases_directory = "tests/cases";
    end
  end

  // The design's assertions count from the first reset: before it, the reset
  // synchronizers' outputs and every register hold whatever the simulator chose
  initial begin
    $assertoff;
    wait (started);
    $asserton;
  end

  initial begin
    #(0.001);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // an odd phase, so that the two clocks' edges drift against each other
  initial begin
    #(0.37);
    forever begin
      hclk = 1'b1;
      #(1.25);
      hclk = 1'b0;
      #(1.25);
    end
  end

  // DUT

  // every input has a value from time 0, also when a netlist starts from random state
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic [2:0]   s_axis_tid = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [5:0]   s_axis_credit;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [7:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [15:0]  dma_queue_depth = 16'h0100;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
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
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // TRANSACTORS

  cmp_random     random;          // test data
  cmp_random     sender_random;
  cmp_random     receiver_random;
  cmp_random     master_random;
  cmp_reference  reference;
  cmp_scoreboard board;
  cmp_sender     sender;
  cmp_receiver   receiver;
  cmp_ahb_master master;
  cmp_settings   settings;
  vector_set     sets[string];

  bit    other_phase = 1'b0;
  bit    other_ready = 1'b1;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  initial begin
    random = new(longint'(seed));
    reference = new();
    board = new(test_name, reference);
    sender_random = new(longint'(seed) + 1000);
    receiver_random = new(longint'(seed) + 2000);
    master_random = new(longint'(seed) + 3000);
    sender = new(sender_random);
    receiver = new(receiver_random);
    master = new(master_random);
    settings = new();
  end

  // CORE SIDE: SAMPLED AT EVERY clk EDGE, DRIVEN AT THE FALLING EDGE

  longint cycle = 0;
  bit     started = 1'b0;          // the first reset has been applied
  bit     core_reset_window = 1'b1;  // from rst_n falling until s_axis_tready rises again
  bit     protocol_error = 1'b0;     // beats sent without credits: the core's state is void until rst_n
  int     reset_low_edges = 0;
  bit     rst_n_before = 1'b0;
  int     monitor_credits[SLOTS];
  int     first_credits[SLOTS];      // pulses since s_axis_tready rose
  longint first_credit_cycle[SLOTS];
  longint tready_rise_cycle = -1;
  longint first_beat_cycle = -1;
  bit     beat_after_reset = 1'b0;
  bit     out_valid_before = 1'b0;
  bit     out_ready_before = 1'b0;
  logic [511:0] out_data_before;
  logic [63:0]  out_keep_before;
  logic [7:0]   out_dest_before;
  logic         out_last_before;
  longint stall_cycles = 0;
  longint accepted_cycle_first = -1;
  longint accepted_bytes_slot[SLOTS];
  logic   m_axis_tready_next = 1'b1;
  int     slow_dest = -1;          // m_axis_tdest whose beats are each held slow_hold cycles before being taken
  int     slow_hold = 0;
  int     slow_waited = 0;
  bit     hold_output = 1'b0;      // m_axis_tready stays low
  bit     timing_record = 1'b0;    // port transfers go to timing_events
  longint timing_start = 0;
  word_queue_t timing_events;      // {kind, value, cycle after timing_start}

  function automatic void core_checks();
    bit in_reset;
    in_reset = (reset_low_edges >= 3);

    // s_axis_tready
    if (in_reset && (s_axis_tready !== 1'b0)) begin
      board.error($sformatf("cycle %0d: s_axis_tready is %b with rst_n low", cycle, s_axis_tready));
    end
    // a pulse that the clk sampled low at one edge only resets the flops one edge later, so this
    // cycle still shows the value from before the reset
    if (rst_n && !rst_n_before && started && (reset_low_edges >= 2) && (s_axis_tready !== 1'b0)) begin
      board.error($sformatf("cycle %0d: s_axis_tready is %b in the first cycle after rst_n rose", cycle, s_axis_tready));
    end
    if (!core_reset_window && !protocol_error && (s_axis_tready !== 1'b1)) begin
      board.error($sformatf("cycle %0d: s_axis_tready is %b outside reset although the sender keeps the credit rule",
                            cycle, s_axis_tready));
    end
    if (core_reset_window && rst_n && (reset_low_edges == 0) && (s_axis_tready === 1'b1)) begin
      core_reset_window = 1'b0;
      tready_rise_cycle = cycle;
      board.reset_counts();
      stall_cycles = 0;
      for (int i = 0; i < SLOTS; i++) begin
        first_credits[i] = 0;
        first_credit_cycle[i] = -1;
      end
      beat_after_reset = 1'b0;
    end

    // credits: three consecutive pulses after reset, never above three held, none in reset
    if ($isunknown(s_axis_credit) && started && !in_reset) begin
      board.error($sformatf("cycle %0d: s_axis_credit is unknown (%b)", cycle, s_axis_credit));
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (s_axis_tvalid && (int'(s_axis_tid) == i)) begin
        if (protocol_error) begin
          monitor_credits[i] = (monitor_credits[i] > 0) ? monitor_credits[i] - 1 : 0;
        end else if (monitor_credits[i] <= 0) begin
          board.error($sformatf("cycle %0d: the sender presents a beat of slot %0d without a credit", cycle, i));
        end else begin
          monitor_credits[i]--;
        end
      end
      if (s_axis_tready !== 1'b1) begin
        monitor_credits[i] = 0;
        if ((s_axis_credit[i] === 1'b1) && core_reset_window && rst_n && started && (reset_low_edges == 0)
            && rst_n_before) begin
          board.error($sformatf("cycle %0d: s_axis_credit[%0d] pulses after rst_n before s_axis_tready has risen",
                                cycle, i));
        end
      end else if (s_axis_credit[i] === 1'b1) begin
        monitor_credits[i]++;
        if ((monitor_credits[i] > SLOT_CREDITS) && !protocol_error) begin
          board.error($sformatf("cycle %0d: slot %0d has been given %0d credits, more than its three-beat buffer",
                                cycle, i, monitor_credits[i]));
        end
        if (first_credits[i] < SLOT_CREDITS) begin
          if ((first_credits[i] > 0) && (cycle != first_credit_cycle[i] + first_credits[i])) begin
            board.error($sformatf("cycle %0d: credit %0d of slot %0d after reset is not on the cycle after the one before",
                                  cycle, first_credits[i] + 1, i));
          end
          if (first_credits[i] == 0) begin
            first_credit_cycle[i] = cycle;
          end
          first_credits[i]++;
        end else if (!protocol_error && !core_reset_window) begin
          // from rst_n falling until s_axis_tready rises every credit is void
          board.beat_left(i, cycle);
        end
      end
      if (in_reset && (s_axis_credit[i] === 1'b1)) begin
        board.error($sformatf("cycle %0d: s_axis_credit[%0d] pulses with rst_n low", cycle, i));
      end
    end

    // m_axis: stable while stalled, quiet in reset
    if (in_reset && (m_axis_tvalid !== 1'b0)) begin
      board.error($sformatf("cycle %0d: m_axis_tvalid is %b with rst_n low", cycle, m_axis_tvalid));
    end
    if (started && !in_reset && $isunknown(m_axis_tvalid)) begin
      board.error($sformatf("cycle %0d: m_axis_tvalid is unknown", cycle));
    end
    // bytes that tkeep leaves out carry no data and may be unknown
    if (m_axis_tvalid === 1'b1) begin
      if ($isunknown({m_axis_tkeep, m_axis_tdest, m_axis_tlast})) begin
        board.error($sformatf("cycle %0d: m_axis beat with unknown control (tdest %h, tkeep %h, tlast %b)", cycle,
                              m_axis_tdest, m_axis_tkeep, m_axis_tlast));
      end else begin
        for (int i = 0; i < BEAT_BYTES; i++) begin
          if (m_axis_tkeep[i] && $isunknown(m_axis_tdata[8 * i +: 8])) begin
            board.error($sformatf("cycle %0d: m_axis byte %0d is unknown with its tkeep bit set (tdest %h)", cycle, i,
                                  m_axis_tdest));
            break;
          end
        end
      end
    end
    if (out_valid_before && !out_ready_before && rst_n && (reset_low_edges == 0) && !core_reset_window) begin
      if (m_axis_tvalid !== 1'b1) begin
        board.error($sformatf("cycle %0d: m_axis_tvalid fell before its beat (tdest 0x%02h) was taken",
                              cycle, out_dest_before));
      end else if ((m_axis_tdata !== out_data_before) || (m_axis_tkeep !== out_keep_before)
                   || (m_axis_tdest !== out_dest_before) || (m_axis_tlast !== out_last_before)) begin
        board.error($sformatf("cycle %0d: m_axis beat changed while stalled (tdest 0x%02h -> 0x%02h, tlast %b -> %b, tkeep %h -> %h)",
                              cycle, out_dest_before, m_axis_tdest, out_last_before, m_axis_tlast,
                              out_keep_before, m_axis_tkeep));
      end
    end
    // An idle output keeps the fields of its last beat, so that it does not toggle
    if (started && (m_axis_tvalid === 1'b0) && rst_n && (reset_low_edges == 0) && !core_reset_window
        && ((m_axis_tdata !== out_data_before) || (m_axis_tkeep !== out_keep_before)
            || (m_axis_tdest !== out_dest_before) || (m_axis_tlast !== out_last_before))) begin
      board.error($sformatf("cycle %0d: m_axis fields changed with m_axis_tvalid low (tdest 0x%02h -> 0x%02h, tlast %b -> %b)",
                            cycle, out_dest_before, m_axis_tdest, out_last_before, m_axis_tlast));
    end
    if ((m_axis_tvalid === 1'b1) && !core_reset_window && !protocol_error) begin
      if (m_axis_tready) begin
        board.output_beat(m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tlast, cycle);
      end else begin
        stall_cycles++;
      end
    end
    out_valid_before = (m_axis_tvalid === 1'b1);
    out_ready_before = m_axis_tready;
    out_data_before = m_axis_tdata;
    out_keep_before = m_axis_tkeep;
    out_dest_before = m_axis_tdest;
    out_last_before = m_axis_tlast;
  endfunction

  function automatic void record_timing(input logic [7:0] kind, input logic [23:0] value);
    if (timing_record) begin
      timing_events.push_back({kind, value, 32'(cycle - timing_start)});
    end
  endfunction

  always @(posedge clk) begin : core_edge
    stream_beat_t beat;
    cycle++;
    if (!rst_n) begin
      reset_low_edges++;
    end
    core_checks();
    for (int i = 0; i < SLOTS; i++) begin
      if (s_axis_credit[i] === 1'b1) begin
        record_timing(8'h01, 24'(i));
      end
    end
    if ((m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1)) begin
      record_timing(8'h03, {7'd0, m_axis_tlast, 8'($countones(m_axis_tkeep)), m_axis_tdest});
    end
    if (sender.clock(s_axis_tready === 1'b1, s_axis_credit, beat)) begin
      record_timing(8'h02, {8'(beat.beat), 13'd0, beat.slot});
      if (!core_reset_window && !protocol_error) begin
        board.input_beat(beat, cycle);
        accepted_bytes_slot[beat.slot] += $countones(beat.keep);
        if (accepted_cycle_first < 0) begin
          accepted_cycle_first = cycle;
        end
        if (!beat_after_reset) begin
          beat_after_reset = 1'b1;
          first_beat_cycle = cycle;
        end
      end
    end
    m_axis_tready_next = receiver.clock(m_axis_tvalid === 1'b1);
    // a slow receiver for one block: each of its beats waits, the others pass between them
    if ((slow_dest >= 0) && (m_axis_tvalid === 1'b1)) begin
      if (m_axis_tready) begin
        slow_waited = 0;
      end else if (int'(m_axis_tdest) == slow_dest) begin
        slow_waited++;
      end
      if ((int'(m_axis_tdest) == slow_dest) && (slow_waited < slow_hold)) begin
        m_axis_tready_next = 1'b0;
      end
    end
    if (hold_output) begin
      m_axis_tready_next = 1'b0;
    end
    if (rst_n) begin
      reset_low_edges = 0;
    end
    rst_n_before = rst_n;
    if (cycle > max_cycles) begin
      board.error($sformatf("watchdog: %0d cycles of clk without the test ending (%0d blocks waiting, %0d beats unsent)",
                            cycle, board.outstanding(), sender.total_queued()));
      end_test();
    end
  end

  always @(negedge clk) begin
    s_axis_tvalid <= sender.presenting;
    s_axis_tdata  <= sender.presenting ? sender.presented.data : '0;
    s_axis_tkeep  <= sender.presenting ? sender.presented.keep : '0;
    s_axis_tid    <= sender.presenting ? sender.presented.slot : 3'd0;
    s_axis_tlast  <= sender.presenting ? sender.presented.last : 1'b0;
    m_axis_tready <= m_axis_tready_next;
  end

  // REGISTER SIDE: SAMPLED AT EVERY hclk EDGE, DRIVEN AT THE FALLING EDGE

  longint hcycle = 0;
  int     hreset_low_edges = 0;
  bit     hresetn_before = 1'b0;
  longint hreset_release_edge = -1;

  always @(posedge hclk) begin : register_edge
    cmp_ahb_op finishing;
    hcycle++;
    if (!hresetn) begin
      hreset_low_edges++;
    end else begin
      if (!hresetn_before) begin
        hreset_release_edge = hcycle;
      end
      hreset_low_edges = 0;
    end
    if ((hreset_low_edges >= 3) && ((ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0))) begin
      board.error($sformatf("hclk edge %0d: hreadyout %b, hresp %b with hresetn low (expected 1 and OKAY)",
                            hcycle, ahb_hreadyout, ahb_hresp));
    end
    finishing = master.data_op;
    if (finishing == null) begin
    end else if (hresetn && finishing.select) begin
      if (ahb_hready !== 1'b1) begin
        board.error($sformatf("hclk edge %0d: wait state on %s of %s (the slave has none)", hcycle,
                              finishing.write ? "a write" : "a read", register_name(finishing.address)));
      end else if (ahb_hresp !== 1'b0) begin
        board.error($sformatf("hclk edge %0d: hresp %b (not OKAY) on %s of %s", hcycle, ahb_hresp,
                              finishing.write ? "a write" : "a read", register_name(finishing.address)));
      end
    end
    master.clock(hresetn, ahb_hready === 1'b1, ahb_hrdata, ahb_hresp, hcycle);
    hresetn_before = hresetn;
  end

  always @(negedge hclk) begin
    ahb_hsel    <= master.hsel;
    ahb_haddr   <= master.haddr;
    ahb_htrans  <= master.htrans;
    ahb_hwrite  <= master.hwrite;
    ahb_hsize   <= master.hsize;
    ahb_hwdata  <= master.hwdata;
    other_phase <= master.other_phase;
    other_ready <= master.other_ready;
  end

  // TEST STEPS

  task automatic end_test();
    board.report_outstanding();
    $display("SUMMARY test=%s cycles=%0d blocks=%0d compared_with_model=%0d (fast %0d normal %0d deep %0d) in_bytes=%0d out_bytes=%0d",
             test_name, cycle, board.finished.size(), board.blocks_compared, board.blocks_matched[0],
             board.blocks_matched[1], board.blocks_matched[2], board.in_bytes, board.out_bytes);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, board.errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_round_trip();
    wait_hclk(ROUND_TRIP_HCLK);
  endtask

  task automatic set_depth(input int depth);
    @(negedge clk);
    dma_queue_depth = 16'(depth);
  endtask

  // First reset of both domains
  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dma_queue_depth = 16'h0100;
    m_axis_tready = 1'b1;
    s_axis_tvalid = 1'b0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      monitor_credits[i] = 0;
      accepted_bytes_slot[i] = 0;
      first_credits[i] = 0;
    end
    wait_cycles(6);
    started = 1'b1;
    wait_cycles(6);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b1;
    wait_for_tready();
    wait_cycles(8);
  endtask

  task automatic wait_for_tready();
    int waited;
    waited = 0;
    while (core_reset_window) begin
      @(posedge clk);
      waited++;
      if (waited == 2000) begin
        board.error("s_axis_tready did not rise within 2000 cycles of rst_n");
        end_test();
      end
    end
  endtask

  // Waits until every queued beat was accepted and every block has left
  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((sender.total_queued() != 0) || (board.outstanding() != 0)) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        board.error($sformatf("cycle %0d: traffic not drained after %0d cycles (%0d beats unsent, %0d blocks waiting)",
                              cycle, limit, sender.total_queued(), board.outstanding()));
        end_test();
      end
    end
  endtask

  // REGISTER ACCESS

  task automatic ahb_transfer(cmp_ahb_op op);
    int waited;
    master.queue.push_back(op);
    waited = 0;
    while (!op.done) begin
      @(posedge hclk);
      waited++;
      if (waited == 200) begin
        board.error($sformatf("AHB %s of %s not finished after 200 hclk cycles", op.write ? "write" : "read",
                              register_name(op.address)));
        end_test();
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    cmp_ahb_op op;
    op = new(1'b1, address, 3'd2, value);
    ahb_transfer(op);
    settings.write(address, value);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    cmp_ahb_op op;
    op = new(1'b0, address, 3'd2, '0);
    ahb_transfer(op);
    value = op.read_data;
    if ($isunknown(value)) begin
      board.error($sformatf("read of %s returns unknown bits %h", register_name(address), value));
    end
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      board.error($sformatf("%s: %s reads 0x%08h, expected 0x%08h", when, register_name(address), value, expected));
    end
  endtask

  // Counters are copies at most one round trip old, so read them after a quiet round trip
  task automatic read_level_counters(output int counts[3]);
    logic [31:0] value;
    wait_round_trip();
    ahb_read(ADDRESS_BLOCKS_FAST, value);
    counts[0] = int'(value);
    ahb_read(ADDRESS_BLOCKS_NORMAL, value);
    counts[1] = int'(value);
    ahb_read(ADDRESS_BLOCKS_DEEP, value);
    counts[2] = int'(value);
  endtask

  task automatic check_traffic_counters(input string when);
    wait_round_trip();
    ahb_expect(ADDRESS_IN_BYTES, 32'(board.in_bytes), when);
    ahb_expect(ADDRESS_OUT_BYTES, 32'(board.out_bytes), when);
    ahb_expect(ADDRESS_STALL_CYCLES, 32'(stall_cycles), when);
  endtask

  // VECTORS

  function automatic vector_set load_set(input string name);
    vector_set set;
    string message;
    if (sets.exists(name)) begin
      return sets[name];
    end
    set = new();
    message = set.load(cases_directory, name);
    if (message != "") begin
      board.error($sformatf("vector set %s: %s", name, message));
      return null;
    end
    reference.add_set(set);
    sets[name] = set;
    return set;
  endfunction

  // A set that only adds model outputs, used when it is there
  function automatic void load_optional_set(input string name);
    vector_set set;
    if (sets.exists(name)) begin
      return;
    end
    set = new();
    if (set.load(cases_directory, name) == "") begin
      reference.add_set(set);
      sets[name] = set;
      $display("NOTE vector set %s adds %0d model outputs", name, set.blocks.size());
    end
  endfunction

  function automatic string level_text(input int level);
    case (level)
      LEVEL_FAST:   return "fast";
      LEVEL_NORMAL: return "normal";
      default:      return "deep";
    endcase
  endfunction

  // Fields the core may use now, for blocks bound from here on
  function automatic void allow_current();
    settings.possible_fields(int'(dma_queue_depth), board.allowed_fields);
  endfunction

  function automatic void allow_levels(input bit fast, input bit normal, input bit deep);
    board.allowed_fields.delete();
    if (fast) begin
      board.allowed_fields.push_back(settings.field(LEVEL_FAST));
    end
    if (normal) begin
      board.allowed_fields.push_back(settings.field(LEVEL_NORMAL));
    end
    if (deep) begin
      board.allowed_fields.push_back(settings.field(LEVEL_DEEP));
    end
  endfunction

  // TESTS

  // WORKLOAD: six slots interleaved, fast then normal, input rate measured

  // Phase change of CONTROL in mid-traffic: blocks that started shortly before may still be bound after it
  task automatic switch_forced_level(input int level);
    longint since;
    since = cycle - 600;
    board.allowed_fields.push_back(settings.field(level));
    board.widen(settings.field(level), since);
    ahb_write(ADDRESS_CONTROL, 32'(1 + 2 * level));
    wait_round_trip();
    board.allowed_fields.delete();
    board.allowed_fields.push_back(settings.field(level));
  endtask

  task automatic test_workload();
    vector_set set;
    longint    window_start;
    longint    window_end;
    longint    bytes_start;
    longint    bytes_end;
    longint    total;
    longint    rate;
    int        counts[3];
    bit        switched;
    bit        slot_empty;
    int        order[$];
    max_cycles = 12000;
    set = load_set("workload");
    if (set == null) begin
      return;
    end
    load_optional_set("workload_fast");
    load_optional_set("workload_normal");

    // the set alternates fast and normal blocks: fast ones first, forced fast, then normal ones
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    wait_round_trip();
    allow_levels(1'b1, 1'b0, 1'b0);
    total = 0;
    for (int b = 0; b < set.blocks.size(); b += 2) begin
      order.push_back(b);
    end
    for (int b = 1; b < set.blocks.size(); b += 2) begin
      order.push_back(b);
    end
    foreach (order[k]) begin
      void'(sender.add_block(k % SLOTS, set.input_bytes(order[k]), ((k / SLOTS) % 2) == 0));
      total += set.blocks[order[k]].in_size;
    end

    // steady window: from 256 cycles after the first beat until a slot runs dry
    while (accepted_cycle_first < 0) begin
      @(posedge clk);
    end
    wait_cycles(256);
    window_start = cycle;
    bytes_start = sender.accepted_bytes;
    switched = 1'b0;
    slot_empty = 1'b0;
    while (!slot_empty) begin
      @(posedge clk);
      for (int i = 0; i < SLOTS; i++) begin
        if (sender.queued_beats(i) == 0) begin
          slot_empty = 1'b1;
        end
      end
      if (!switched && (sender.accepted_bytes >= total / 2)) begin
        switched = 1'b1;
        fork
          switch_forced_level(LEVEL_NORMAL);
        join_none
      end
    end
    window_end = cycle;
    bytes_end = sender.accepted_bytes;
    rate = (bytes_end - bytes_start) * 1000 / (window_end - window_start);
    $display("FIGURE input_bytes_per_kcycle %0d", rate);
    $display("NOTE steady window cycles %0d to %0d, %0d bytes accepted", window_start, window_end,
             bytes_end - bytes_start);
    if (rate < 40000) begin
      board.error($sformatf("input rate %0d bytes per 1000 cycles is below 40000", rate));
    end

    wait_drained(8000);
    read_level_counters(counts);
    if ((counts[0] + counts[1] != set.blocks.size()) || (counts[2] != 0) || (counts[0] == 0) || (counts[1] == 0)) begin
      board.error($sformatf("level counters fast %0d normal %0d deep %0d after %0d blocks forced fast, then normal",
                            counts[0], counts[1], counts[2], set.blocks.size()));
    end
    check_traffic_counters("after the workload");
  endtask

  // DEEPSLOT: one slot at the deep level must not slow the five fast ones

  task automatic test_deepslot();
    vector_set zeros;
    vector_set work;
    int        deep_slot;
    int        fast_blocks;
    longint    window_start;
    longint    window_end;
    longint    fast_start;
    longint    deep_start;
    longint    fast_bytes;
    longint    deep_bytes;
    longint    fast_rate;
    longint    deep_rate;
    bit        stop;
    int        counts[3];
    max_cycles = 12000;
    zeros = load_set("zeros");
    work = load_set("workload");
    if ((zeros == null) || (work == null)) begin
      return;
    end
    deep_slot = 2;

    // the deep block is bound first, alone, then every later block is forced fast
    ahb_write(ADDRESS_WINDOWS, 32'h0000_001C);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0005);
    wait_round_trip();
    allow_levels(1'b0, 1'b0, 1'b1);
    for (int i = 0; i < SLOTS; i++) begin
      sender.slot_enabled[i] = (i == deep_slot);
    end
    void'(sender.add_block(deep_slot, zeros.input_bytes(2), 1'b1));
    while (accepted_bytes_slot[deep_slot] < 4 * BEAT_BYTES) begin
      @(posedge clk);
    end
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    wait_round_trip();
    allow_levels(1'b1, 1'b0, 1'b0);
    fast_blocks = 0;
    for (int b = 0; b < 15; b++) begin
      void'(sender.add_block((deep_slot + 1 + b % 5) % SLOTS, work.input_bytes(b), 1'b1));
      fast_blocks++;
    end
    for (int i = 0; i < SLOTS; i++) begin
      sender.slot_enabled[i] = 1'b1;
    end

    // window: the deep block still entering, every fast slot still busy
    wait_cycles(64);
    window_start = cycle;
    fast_start = sender.accepted_bytes - accepted_bytes_slot[deep_slot];
    deep_start = accepted_bytes_slot[deep_slot];
    stop = 1'b0;
    while (!stop) begin
      @(posedge clk);
      if (sender.queued_beats(deep_slot) == 0) begin
        stop = 1'b1;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if ((i != deep_slot) && (sender.queued_beats(i) == 0)) begin
          stop = 1'b1;
        end
      end
    end
    window_end = cycle;
    fast_bytes = sender.accepted_bytes - accepted_bytes_slot[deep_slot] - fast_start;
    deep_bytes = accepted_bytes_slot[deep_slot] - deep_start;
    fast_rate = fast_bytes * 1000 / (window_end - window_start);
    deep_rate = deep_bytes * 1000 / (window_end - window_start);
    $display("FIGURE fast_slots_bytes_per_kcycle %0d", fast_rate);
    $display("FIGURE deep_slot_bytes_per_kcycle %0d", deep_rate);
    $display("NOTE window cycles %0d to %0d", window_start, window_end);
    if (window_end - window_start < 300) begin
      board.error($sformatf("measuring window of %0d cycles is too short", window_end - window_start));
    end
    // five engines are left to the five fast slots
    if (fast_rate < 40000 * 5 / 6) begin
      board.error($sformatf("fast slots take %0d bytes per 1000 cycles beside a deep slot, below %0d",
                            fast_rate, 40000 * 5 / 6));
    end

    wait_drained(8000);
    read_level_counters(counts);
    if ((counts[0] != fast_blocks) || (counts[1] != 0) || (counts[2] != 1)) begin
      board.error($sformatf("level counters fast %0d normal %0d deep %0d, expected %0d, 0, 1",
                            counts[0], counts[1], counts[2], fast_blocks));
    end
    check_traffic_counters("after the deep slot");
  endtask

  // TREADY: m_axis_tready patterns against deep and mixed blocks

  int ready_modes[4] = '{READY_STALLS, READY_DROP_AFTER_VALID, READY_RANDOM, READY_AFTER_VALID};

  bit rotating;

  task automatic rotate_ready_modes(input int period);
    int index;
    index = 0;
    while (rotating) begin
      receiver.mode = ready_modes[index % 4];
      wait_cycles(period);
      index++;
    end
    receiver.mode = READY_ALWAYS;
  endtask

  task automatic test_tready();
    vector_set deep;
    vector_set smoke;
    int        counts[3];
    int        deep_set_blocks[4] = '{0, 4, 1, 5};
    int        deep_blocks;
    int        other_blocks;
    max_cycles = 30000;
    deep = load_set("deep");
    smoke = load_set("smoke");
    if ((deep == null) || (smoke == null)) begin
      return;
    end
    ahb_write(ADDRESS_WINDOWS, 32'h0000_001C);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0005);
    wait_round_trip();
    allow_levels(1'b0, 1'b0, 1'b1);
    rotating = 1'b1;
    fork
      rotate_ready_modes(250);
    join_none

    // deep blocks: the engines drain slowly while m_axis stalls
    // blocks 0 and 4 of the deep set are the model's at this deep window
    deep_blocks = 0;
    foreach (deep_set_blocks[k]) begin
      void'(sender.add_block(k, deep.input_bytes(deep_set_blocks[k]), 1'b1));
      deep_blocks++;
    end
    while (sender.total_queued() != 0) begin
      @(posedge clk);
    end

    // then short and long blocks at the levels the thresholds give
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000);
    wait_round_trip();
    allow_current();
    sender.idle_percent = 30;
    other_blocks = 0;
    for (int b = 0; b < smoke.blocks.size(); b++) begin
      if ((b < 6) || (b == 7) || (b == 10)) begin
        void'(sender.add_block((b + 4) % SLOTS, smoke.input_bytes(b), 1'b1));
        other_blocks++;
      end
    end
    wait_drained(25000);
    rotating = 1'b0;
    wait_cycles(260);
    read_level_counters(counts);
    if ((counts[2] < deep_blocks) || (counts[0] + counts[1] + counts[2] != deep_blocks + other_blocks)) begin
      board.error($sformatf("level counters fast %0d normal %0d deep %0d after %0d deep and %0d other blocks",
                            counts[0], counts[1], counts[2], deep_blocks, other_blocks));
    end
    check_traffic_counters("after the stalls");
    $display("NOTE %0d stall cycles on m_axis", stall_cycles);
  endtask

  // CORE_RESET: rst_n alone in mid-traffic, the sender keeps its own queues and sends each
  // slot's unfinished block again from its start

  task automatic core_reset_pulse(input int length);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    protocol_error = 1'b0;
    board.flush();
    $display("NOTE rst_n asserted at cycle %0d", cycle);
    wait_cycles(length);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    $display("NOTE rst_n released after cycle %0d", cycle);
  endtask

  task automatic send_text_blocks(input int per_slot, input int size);
    for (int b = 0; b < per_slot; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        void'(sender.add_block(i, text_data(random, size), 1'b1));
      end
    end
  endtask

  // Level counters must have grown by exactly the expected blocks
  task automatic expect_level_counts(ref int counts[3], input int fast, input int normal, input int deep,
                                     input string when);
    int now[3];
    read_level_counters(now);
    if ((now[0] - counts[0] != fast) || (now[1] - counts[1] != normal) || (now[2] - counts[2] != deep)) begin
      board.error($sformatf("%s: level counters grew by fast %0d normal %0d deep %0d, expected %0d %0d %0d",
                            when, now[0] - counts[0], now[1] - counts[1], now[2] - counts[2], fast, normal, deep));
    end
    counts = now;
  endtask

  task automatic test_core_reset();
    int     counts[3];
    int     blocks_after;
    longint first_credit;
    longint violation_start;
    max_cycles = 20000;

    // an even number of writes, so that the crossing's toggles are equal before the reset
    ahb_write(ADDRESS_DEPTH_DEEP, 32'h0000_0300);
    ahb_write(ADDRESS_DEPTH_DEEP, 32'h0000_0050);
    set_depth(16'h0100);
    wait_round_trip();
    allow_levels(1'b1, 1'b1, 1'b0);
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        void'(sender.add_block(i, text_data(random, 4096), (b + i) % 2 == 0));
      end
    end
    while (sender.accepted_bytes < 4 * 4096) begin
      @(posedge clk);
    end

    // a register write while only rst_n is asserted takes effect after it
    fork
      core_reset_pulse(40);
      begin
        wait_cycles(4);
        ahb_write(ADDRESS_DEPTH_FAST, 32'h0000_0080);
      end
    join
    wait_for_tready();
    $display("NOTE s_axis_tready rose at cycle %0d", tready_rise_cycle);
    while (!beat_after_reset) begin
      @(posedge clk);
      if (cycle > tready_rise_cycle + 100) begin
        board.error("no beat accepted within 100 cycles of s_axis_tready rising after rst_n");
        end_test();
      end
    end
    first_credit = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if ((first_credit_cycle[i] >= 0) && ((first_credit < 0) || (first_credit_cycle[i] < first_credit))) begin
        first_credit = first_credit_cycle[i];
      end
    end
    $display("NOTE first credits at cycle %0d, first beat accepted at cycle %0d", first_credit, first_beat_cycle);
    if (first_beat_cycle != first_credit + 1) begin
      board.error($sformatf("first beat after reset accepted at cycle %0d, not in the cycle after the first credit (%0d)",
                            first_beat_cycle, first_credit));
    end

    // the sender's remaining beats form new blocks for the core
    wait_drained(10000);
    for (int i = 0; i < SLOTS; i++) begin
      if (first_credits[i] != SLOT_CREDITS) begin
        board.error($sformatf("slot %0d had %0d of its three credit pulses after rst_n", i, first_credits[i]));
      end
    end
    blocks_after = board.finished.size();
    read_level_counters(counts);
    if ((counts[0] + counts[1] + counts[2] != blocks_after) || (counts[2] != 0)) begin
      board.error($sformatf("after rst_n: level counters fast %0d normal %0d deep %0d, expected %0d blocks, none deep",
                            counts[0], counts[1], counts[2], blocks_after));
    end
    check_traffic_counters("after rst_n");
    ahb_expect(ADDRESS_ID, ID_VALUE, "after rst_n");
    ahb_expect(ADDRESS_CONTROL, 32'h0, "after rst_n");
    ahb_expect(ADDRESS_DEPTH_FAST, 32'h80, "after rst_n (written during it)");
    ahb_expect(ADDRESS_DEPTH_DEEP, 32'h50, "after rst_n");
    ahb_expect(ADDRESS_SIZE_POOR, 32'hF00, "after rst_n");
    ahb_expect(ADDRESS_SIZE_GOOD, 32'h800, "after rst_n");
    ahb_expect(ADDRESS_WINDOWS, 32'h3C, "after rst_n");

    // DEPTH_FAST written during the reset: depth 0x100 gives fast
    allow_levels(1'b1, 1'b0, 1'b0);
    send_text_blocks(1, 1024);
    wait_drained(4000);
    expect_level_counts(counts, SLOTS, 0, 0, "DEPTH_FAST written during rst_n");

    // DEPTH_DEEP written twice before the reset: depth 0x48 gives deep, the default 0x40 would not
    set_depth(16'h0048);
    ahb_write(ADDRESS_DEPTH_FAST, 32'h0000_0800);
    wait_round_trip();
    allow_levels(1'b0, 1'b0, 1'b1);
    send_text_blocks(1, 512);
    wait_drained(4000);
    expect_level_counts(counts, 0, 0, SLOTS, "DEPTH_DEEP written before rst_n");

    // beats without credits are a protocol error: s_axis_tready falls, and rst_n alone recovers
    protocol_error = 1'b1;
    sender.ignore_credits = 1'b1;
    void'(sender.add_block(0, random_data(random, 4096), 1'b1));
    violation_start = cycle;
    while (s_axis_tready === 1'b1) begin
      @(posedge clk);
      if (cycle > violation_start + 200) begin
        board.error("s_axis_tready stayed high while slot 0 was sent 64 beats without credits");
        end_test();
      end
    end
    $display("NOTE s_axis_tready fell %0d cycles after beats without credits began", cycle - violation_start);
    sender.ignore_credits = 1'b0;
    wait_cycles(20);
    core_reset_pulse(20);
    wait_for_tready();
    allow_levels(1'b1, 1'b1, 1'b1);
    wait_drained(4000);
    check_traffic_counters("after recovering from beats without credits");
    if (board.in_bytes != 4096) begin
      board.error($sformatf("after the protocol error and rst_n, %0d bytes were accepted, expected the 4096 of the block sent again",
                            board.in_bytes));
    end

    core_reset_short();
    core_reset_short_copies();
  endtask

  // A pulse of rst_n that the core samples low at two clk edges and hclk at none. Both halves of
  // every crossing must still start again, so the first copy after it counts as a change and the
  // forced level holds from the first block on, and counter reads return 0 until a copy arrives.
  task automatic short_core_reset_pulse();
    @(posedge hclk);
    #(0.1);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    protocol_error = 1'b0;
    board.flush();
    $display("NOTE rst_n asserted for 1.6 ns at cycle %0d, between two hclk edges", cycle);
    #(1.6);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_short();
    int counts[3];
    int sizes[6] = '{300, 2000, 1024, 700, 1500, 1999};
    max_cycles = cycle + 30000;
    wait_drained(4000);
    set_depth(16'h0000);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0003);
    wait_round_trip();
    allow_levels(1'b0, 1'b1, 1'b0);
    void'(sender.add_block(0, text_data(random, 1000), 1'b1));
    wait_drained(4000);

    for (int round = 0; round < 2; round++) begin
      short_core_reset_pulse();
      wait_for_tready();
      ahb_expect(ADDRESS_BLOCKS_NORMAL, 32'h0, "when s_axis_tready rises after a short rst_n pulse");
      if (round == 1) begin
        wait_cycles(2000);
      end
      read_level_counters(counts);
      for (int i = 0; i < SLOTS; i++) begin
        void'(sender.add_block(i, text_data(random, sizes[(i + round) % 6]), 1'b1));
      end
      wait_drained(6000);
      expect_level_counts(counts, 0, SLOTS, 0,
                          $sformatf("blocks %0s a short rst_n pulse, CONTROL forcing normal",
                                    (round == 0) ? "right after" : "2000 cycles after"));
      ahb_expect(ADDRESS_CONTROL, 32'h0000_0003, "after a short rst_n pulse");
    end
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000);
    set_depth(16'h0100);
    wait_round_trip();
  endtask

  // A pulse of rst_n that clk samples low at exactly `edges` edges and hclk at none, `skip` or more
  // clk edges from now. It starts 0.1 ns after a clk edge and ends 0.1 ns after the last edge it
  // covers, at least 0.05 ns before the next hclk edge.
  task automatic core_reset_pulse_edges(input int edges, input int skip);
    real now;
    real next_hclk;
    real length;
    length = edges * period_ns;
    forever begin
      @(posedge clk);
      now = $realtime;
      // hclk rises at 0.37 ns + k * 2.5 ns
      next_hclk = 0.37 + 2.5 * ($floor((now - 0.37) / 2.5) + 1.0);
      if (skip > 0) begin
        skip--;
      end else if (next_hclk - now > length + 0.15) begin
        break;
      end
    end
    #(0.1);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    protocol_error = 1'b0;
    board.flush();
    #(length);
    rst_n = 1'b1;
  endtask

  // Short rst_n pulses of one or two clk edges and no hclk edge, at different points of the register
  // copy handshake: each starts 0 to 12 clk edges (about one to four copies) after a random point
  // in the traffic's end, so that it meets the copies at every phase. CONTROL forces fast or normal
  // at depth 0, and a 300- to 1,200-byte block goes on every slot at the first credits. Neither half
  // of the crossings may leave reset before the other half's flops have taken theirs, so the first
  // copy after each pulse counts as a change and every block leaves at the forced level with its
  // window, not at the reset values' deep level.
  localparam int COPY_PULSES = 24;

  task automatic core_reset_short_copies();
    int counts[3];
    int level;
    int forced;
    max_cycles = cycle + COPY_PULSES * 2000;
    wait_drained(4000);
    set_depth(16'h0000);
    forced = -1;
    for (int pulse = 0; pulse < COPY_PULSES; pulse++) begin
      level = random.chance(50) ? LEVEL_FAST : LEVEL_NORMAL;
      if (level != forced) begin
        ahb_write(ADDRESS_CONTROL, 32'(1 + 2 * level));
        wait_round_trip();
        forced = level;
      end
      core_reset_pulse_edges(1 + (pulse % 2), random.range(0, 12));
      allow_levels(level == LEVEL_FAST, level == LEVEL_NORMAL, 1'b0);
      for (int i = 0; i < SLOTS; i++) begin
        void'(sender.add_block(i, text_data(random, random.range(300, 1200)), 1'b1));
      end
      wait_for_tready();
      wait_drained(6000);
      counts = '{0, 0, 0};
      expect_level_counts(counts, (level == LEVEL_FAST) ? SLOTS : 0, (level == LEVEL_NORMAL) ? SLOTS : 0, 0,
                          $sformatf("blocks after short rst_n pulse %0d of %0d clk edge(s), CONTROL forcing %s",
                                    pulse, 1 + (pulse % 2), level_text(level)));
    end
    ahb_expect(ADDRESS_CONTROL, 32'(1 + 2 * forced), "after short rst_n pulses");
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000);
    set_depth(16'h0100);
    wait_round_trip();
  endtask

  // AHB_RESET: hresetn alone in mid-traffic

  task automatic test_ahb_reset();
    cmp_ahb_op first;
    int        counts[3];
    longint    assert_cycle;
    longint    release_cycle;
    longint    defaults_cycle;
    int        early_blocks;
    int        late_blocks;
    int        middle_blocks;
    max_cycles = 20000;

    ahb_write(ADDRESS_DEPTH_FAST, 32'h0000_0123);
    ahb_write(ADDRESS_DEPTH_FAST, 32'h0000_0080);
    set_depth(16'h0100);
    wait_round_trip();
    allow_levels(1'b1, 1'b1, 1'b0);
    send_text_blocks(8, 1024);
    wait_cycles(400);

    // the first access waits in the master while hresetn is low
    @(posedge hclk);
    #(0.4);
    hresetn = 1'b0;
    assert_cycle = cycle;
    $display("NOTE hresetn asserted at cycle %0d", cycle);
    first = new(1'b0, ADDRESS_DEPTH_FAST, 3'd2, '0);
    master.queue.push_back(first);
    wait_hclk(8);
    #(0.3);
    hresetn = 1'b1;
    release_cycle = cycle;
    $display("NOTE hresetn released after hclk edge %0d (cycle %0d)", hcycle, cycle);
    while (!first.done) begin
      @(posedge hclk);
    end
    if (first.address_cycle != hreset_release_edge + 1) begin
      board.error($sformatf("first access after hresetn took its address phase at hclk edge %0d, not %0d",
                            first.address_cycle, hreset_release_edge + 1));
    end
    if (first.read_data !== 32'h800) begin
      board.error($sformatf("first access after hresetn: DEPTH_FAST reads 0x%08h, expected the reset value 0x00000800",
                            first.read_data));
    end
    ahb_expect(ADDRESS_CONTROL, 32'h0, "after hresetn");
    ahb_expect(ADDRESS_DEPTH_DEEP, 32'h40, "after hresetn");
    ahb_expect(ADDRESS_SIZE_POOR, 32'hF00, "after hresetn");
    ahb_expect(ADDRESS_SIZE_GOOD, 32'h800, "after hresetn");
    ahb_expect(ADDRESS_WINDOWS, 32'h3C, "after hresetn");
    settings.defaults();

    // blocks that start a round trip after the release get the defaults: normal at depth 0x100
    defaults_cycle = release_cycle + longint'(ROUND_TRIP_HCLK * 2.5 / period_ns) + 1;
    wait_drained(10000);
    early_blocks = 0;
    late_blocks = 0;
    middle_blocks = 0;
    foreach (board.finished[i]) begin
      if (board.finished[i].last_cycle < assert_cycle) begin
        early_blocks++;
      end else if (board.finished[i].first_cycle > defaults_cycle) begin
        late_blocks++;
      end else begin
        middle_blocks++;
      end
    end
    $display("NOTE blocks bound before hresetn %0d, after the defaults arrived %0d, in between %0d",
             early_blocks, late_blocks, middle_blocks);
    if ((early_blocks == 0) || (late_blocks == 0)) begin
      board.error("the traffic does not straddle the reset");
    end
    read_level_counters(counts);
    if ((counts[2] != 0) || (counts[0] < early_blocks) || (counts[0] > early_blocks + middle_blocks) || (counts[1] < late_blocks)
        || (counts[1] > late_blocks + middle_blocks) || (counts[0] + counts[1] != early_blocks + late_blocks + middle_blocks)) begin
      board.error($sformatf("level counters fast %0d normal %0d deep %0d: expected fast for the %0d blocks before hresetn, normal for the %0d after the defaults arrived, either for %0d",
                            counts[0], counts[1], counts[2], early_blocks, late_blocks, middle_blocks));
    end
    // hresetn leaves the core's counters alone
    check_traffic_counters("after hresetn");

    ahb_reset_between_lanes();
    ahb_reset_first_edge();
    ahb_reset_short();
    ahb_reset_short_stalled();
  endtask

  // A pulse of hresetn that hclk samples low at one edge and clk at none: the hclk edge is picked
  // at least 0.25 ns from every clk edge, and the pulse covers 0.2 ns on each side of it.
  task automatic short_bus_reset_pulse();
    real next_edge;
    real phase;
    forever begin
      @(posedge hclk);
      next_edge = $realtime + 2.5;
      phase = next_edge - 0.001 - period_ns / 2.0;
      phase = phase - period_ns * $floor(phase / period_ns);
      if ((phase > 0.25) && (phase < period_ns - 0.25)) begin
        break;
      end
    end
    #(2.3);
    hresetn = 1'b0;
    $display("NOTE hresetn asserted for 0.4 ns around one hclk edge at cycle %0d, between two clk edges", cycle);
    #(0.4);
    hresetn = 1'b1;
  endtask

  // The registers return to their reset values and the core follows them, and counter reads give 0
  // until a copy arrives. The core's counters go on.
  task automatic ahb_reset_short();
    logic [31:0] value;
    int          counts[3];
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    set_depth(16'h0100);
    wait_round_trip();
    allow_levels(1'b1, 1'b0, 1'b0);
    send_text_blocks(1, 1024);
    wait_drained(4000);
    ahb_read(ADDRESS_IN_BYTES, value);
    if (value == 0) begin
      board.error("IN_BYTES reads 0 before the short hresetn pulse, so the test cannot tell a cleared copy");
    end

    short_bus_reset_pulse();
    ahb_expect(ADDRESS_IN_BYTES, 32'h0, "first read after a short hresetn pulse");
    ahb_expect(ADDRESS_CONTROL, 32'h0, "after a short hresetn pulse");
    ahb_expect(ADDRESS_DEPTH_FAST, 32'h800, "after a short hresetn pulse");
    settings.defaults();
    wait_round_trip();
    allow_levels(1'b0, 1'b1, 1'b0);
    read_level_counters(counts);
    send_text_blocks(1, 1024);
    wait_drained(4000);
    expect_level_counts(counts, 0, SLOTS, 0, "blocks after a short hresetn pulse, reset values (normal at depth 0x100)");
    check_traffic_counters("after a short hresetn pulse");
  endtask

  // Short hresetn pulses while m_axis is stalled, so that STALL_CYCLES grows in every cycle and a
  // copy taken before a pulse reads below the bench's count at the pulse. Counter reads give 0 until
  // the first copy taken after the reset has arrived, and never a copy taken before it. The pulses
  // fall at different points of the counter handshake.
  task automatic ahb_reset_short_stalled();
    logic [31:0] value;
    longint      at_pulse;
    int          reads;
    allow_levels(1'b0, 1'b1, 1'b0);
    hold_output = 1'b1;
    send_text_blocks(2, 1024);
    while (stall_cycles < 200) begin
      @(posedge clk);
    end
    for (int pulse = 0; pulse < 6; pulse++) begin
      wait_hclk(5 + pulse);
      short_bus_reset_pulse();
      at_pulse = stall_cycles;
      settings.defaults();
      reads = 0;
      value = 0;
      while (value == 0) begin
        ahb_read(ADDRESS_STALL_CYCLES, value);
        reads++;
        if (reads == 20) begin
          board.error($sformatf("short hresetn pulse %0d in a stall: STALL_CYCLES still reads 0 after %0d reads",
                                pulse, reads));
          break;
        end
      end
      $display("NOTE short hresetn pulse %0d in a stall: %0d stall cycles at the pulse, first non-zero STALL_CYCLES read %0d after %0d reads",
               pulse, at_pulse, value, reads);
      if ((value != 0) && (longint'(value) < at_pulse)) begin
        board.error($sformatf("short hresetn pulse %0d in a stall: STALL_CYCLES reads %0d, below the %0d stall cycles before the pulse, so a copy taken before the reset arrived after it",
                              pulse, value, at_pulse));
      end
    end
    hold_output = 1'b0;
    wait_drained(10000);
    check_traffic_counters("after short hresetn pulses in a stall");
  endtask

  // hresetn while both lanes of engine 0 hold words: a 4 KB literal run drains on one lane while
  // the next block of its slot leaves on the other. The lane parity lives in the core, so the blocks
  // that follow on every engine must still carry their own tags.
  task automatic ahb_reset_between_lanes();
    int       long_source;
    int       next_source;
    longint   slot_bytes;
    longint   waited;
    cmp_block long_block;
    cmp_block next_block;
    bit       both_leaving;
    allow_levels(1'b1, 1'b1, 1'b0);
    slot_bytes = accepted_bytes_slot[0];
    long_source = sender.add_block(0, random_data(random, 4096), 1'b1);
    next_source = sender.add_block(0, text_data(random, 4096), 1'b1);
    while (accepted_bytes_slot[0] == slot_bytes) begin
      @(posedge clk);
    end
    wait_cycles(20);
    send_text_blocks(2, 1024);

    both_leaving = 1'b0;
    waited = 0;
    while (!both_leaving) begin
      @(posedge clk);
      waited++;
      long_block = board.find_source(long_source);
      next_block = board.find_source(next_source);
      both_leaving = (long_block != null) && (next_block != null) && long_block.output_started
                     && next_block.output_started;
      if (waited == 3000) begin
        board.error("the 4 KB literal run and the block after it never left m_axis at the same time");
        return;
      end
    end
    wait_cycles(20);
    @(posedge hclk);
    #(0.4);
    hresetn = 1'b0;
    $display("NOTE hresetn asserted at cycle %0d, both lanes of the first block's engine leaving", cycle);
    if (long_block.finished || next_block.finished) begin
      board.error("a block of the two lanes had already ended when hresetn was asserted");
    end
    wait_hclk(8);
    #(0.3);
    hresetn = 1'b1;
    settings.defaults();
    send_text_blocks(2, 1024);
    wait_drained(10000);
    check_traffic_counters("after hresetn between two lanes");
  endtask

  // hresetn ends while blocks are being bound, and the first transfer after it, with its address
  // phase on the first hclk edge at which hresetn is high, writes CONTROL back to forced fast. The
  // first copy after the reset carries that write, so no block may get the level of the reset
  // values (normal at depth 0x100).
  task automatic ahb_reset_first_edge();
    cmp_ahb_op rewrite;
    int        counts[3];
    int        blocks;
    int        bound_after;
    longint    slot_bytes;
    longint    release_cycle;
    longint    copies_cycle;
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    wait_round_trip();
    allow_levels(1'b1, 1'b0, 1'b0);
    read_level_counters(counts);
    blocks = 0;
    slot_bytes = sender.accepted_bytes;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        void'(sender.add_block(i, text_data(random, 64 + 64 * ((b + i) % 3)), 1'b1));
        blocks++;
      end
    end
    while (sender.accepted_bytes < slot_bytes + 1024) begin
      @(posedge clk);
    end

    @(posedge hclk);
    #(0.4);
    hresetn = 1'b0;
    wait_hclk(6);
    #(0.3);
    hresetn = 1'b1;
    release_cycle = cycle;
    rewrite = new(1'b1, ADDRESS_CONTROL, 3'd2, 32'h0000_0001);
    master.queue.push_back(rewrite);
    master.start_at_release();
    while (!rewrite.done) begin
      @(posedge hclk);
    end
    settings.defaults();
    settings.write(ADDRESS_CONTROL, 32'h0000_0001);
    if (rewrite.address_cycle != hreset_release_edge) begin
      board.error($sformatf("the write presented as hresetn rose took its address phase at hclk edge %0d, not %0d",
                            rewrite.address_cycle, hreset_release_edge));
    end

    wait_drained(4000);
    copies_cycle = release_cycle + longint'(2 * ROUND_TRIP_HCLK * 2.5 / period_ns);
    bound_after = 0;
    foreach (board.finished[i]) begin
      if ((board.finished[i].bound_cycle > release_cycle) && (board.finished[i].bound_cycle <= copies_cycle)) begin
        bound_after++;
      end
    end
    $display("NOTE write on the first hclk edge after hresetn: %0d blocks bound within two round trips of the release",
             bound_after);
    if (bound_after == 0) begin
      board.error("no block was bound within two round trips after hresetn ended");
    end
    expect_level_counts(counts, blocks, 0, 0, "CONTROL written on the first hclk edge after hresetn");
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, "written on the first hclk edge after hresetn");
    ahb_expect(ADDRESS_DEPTH_FAST, 32'h0000_0800, "after hresetn with a write on its first edge");
  endtask

  // SHORT: short blocks behind an incompressible one, tdest on every beat

  function automatic cmp_block source_block(input int source, input string what);
    cmp_block block;
    block = board.find_source(source);
    if (block == null) begin
      board.error($sformatf("%s: the scoreboard holds no block of sender block %0d", what, source));
    end
    return block;
  endfunction

  // Three blocks of slot 5 on one engine: a 4 KB literal run on one lane, a 64-byte block that ends
  // first on the other lane, then a block that has to wait for the first lane. Slots 0 to 4 keep
  // engines 1 to 5 receiving, and as lower slots they take back their own engine at each block end,
  // so the third block can only go to the first block's engine once its lane is free.
  task automatic lanes_one_engine();
    int       long_source;
    int       short_source;
    int       third_source;
    int       overtaking_before;
    longint   slot_bytes;
    cmp_block long_block;
    cmp_block short_block;
    cmp_block third_block;
    overtaking_before = board.overtaking;
    slot_bytes = accepted_bytes_slot[5];
    long_source = sender.add_block(5, random_data(random, 4096), 1'b1);
    short_source = sender.add_block(5, text_data(random, 64), 1'b1);
    third_source = sender.add_block(5, text_data(random, 1024), 1'b1);
    while (accepted_bytes_slot[5] == slot_bytes) begin
      @(posedge clk);
    end
    // the other engines take their blocks while the first one is still entering
    wait_cycles(150);
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 5; i++) begin
        void'(sender.add_block(i, text_data(random, 4096), 1'b1));
      end
    end
    wait_drained(8000);

    long_block = source_block(long_source, "lanes on one engine");
    short_block = source_block(short_source, "lanes on one engine");
    third_block = source_block(third_source, "lanes on one engine");
    if ((long_block == null) || (short_block == null) || (third_block == null)) begin
      return;
    end
    $display("NOTE one engine: 4 KB literal run ends on m_axis at cycle %0d, the 64-byte block at %0d, the third block is bound at %0d",
             long_block.output_cycle, short_block.output_cycle, third_block.bound_cycle);
    if (short_block.output_cycle >= long_block.output_cycle) begin
      board.error("the 64-byte block on the second lane did not end before the 4 KB literal run on the first");
    end
    if (board.overtaking == overtaking_before) begin
      board.error("no block ended on m_axis before an older block of its slot");
    end
    // the first word of the third block moves the engine's first lane on, which holds the 4 KB block's tail
    if (third_block.bound_cycle < long_block.output_cycle - 16) begin
      board.error($sformatf("the third block left its slot buffer at cycle %0d, before the 4 KB block on its lane had ended (cycle %0d)",
                            third_block.bound_cycle, long_block.output_cycle));
    end
    if (third_block.bound_cycle > long_block.output_cycle + 64) begin
      board.error($sformatf("the third block left its slot buffer at cycle %0d, long after its engine's first lane came free (cycle %0d)",
                            third_block.bound_cycle, long_block.output_cycle));
    end
  endtask

  // Both lanes of one engine end in the same cycle. m_axis is held until the engine has made all
  // of block A (27 words) and block B (10 words): two beats of A wait in the output slice, A's third
  // beat in its lane with three words behind it, B's first beat with two. When m_axis_tready rises
  // A's beat leaves first as the older block's, B's in the next cycle, and two cycles later both
  // lanes take their last word. Engines 1 to 5 receive 4 KB literal runs meanwhile, so the next two
  // blocks of slot 0 find an idle engine only if both of engine 0's lanes were released.
  task automatic lanes_end_together();
    int       first_source;
    int       second_source;
    int       after_sources[2];
    int       run_sources[SLOTS];
    longint   slot_bytes;
    longint   runs_output;
    cmp_block first_block;
    cmp_block second_block;
    cmp_block block;
    hold_output = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      sender.slot_enabled[i] = (i == 0);
    end
    slot_bytes = accepted_bytes_slot[0];
    first_source = sender.add_block(0, random_data(random, 210), 1'b1);
    for (int i = 1; i < SLOTS; i++) begin
      run_sources[i] = sender.add_block(i, random_data(random, 4096), 1'b1);
    end
    while (accepted_bytes_slot[0] == slot_bytes) begin
      @(posedge clk);
    end
    for (int i = 0; i < SLOTS; i++) begin
      sender.slot_enabled[i] = 1'b1;
    end
    wait_cycles(150);
    second_source = sender.add_block(0, random_data(random, 75), 1'b1);
    wait_cycles(150);
    hold_output = 1'b0;
    after_sources[0] = sender.add_block(0, text_data(random, 300), 1'b1);
    after_sources[1] = sender.add_block(0, text_data(random, 300), 1'b1);
    wait_drained(4000);

    first_block = source_block(first_source, "both lanes ending together");
    second_block = source_block(second_source, "both lanes ending together");
    if ((first_block == null) || (second_block == null)) begin
      return;
    end
    // 210 and 75 random bytes are single literal runs
    if ((first_block.compressed_size != 212) || (second_block.compressed_size != 77)) begin
      board.error($sformatf("both lanes ending together: the blocks compressed to %0d and %0d bytes, not the 212 and 77 the case is built on",
                            first_block.compressed_size, second_block.compressed_size));
    end
    runs_output = -1;
    for (int i = 1; i < SLOTS; i++) begin
      block = source_block(run_sources[i], "both lanes ending together");
      if ((block != null) && ((runs_output < 0) || (block.output_first_cycle < runs_output))) begin
        runs_output = block.output_first_cycle;
      end
    end
    foreach (after_sources[k]) begin
      block = source_block(after_sources[k], "both lanes ending together");
      if ((block != null) && (block.output_cycle >= runs_output)) begin
        board.error($sformatf("block %0d of slot 0 after both lanes of its engine ended together left m_axis at cycle %0d, after the other engines' literal runs began at %0d",
                              k + 1, block.output_cycle, runs_output));
      end
    end
    $display("NOTE both lanes ending together: the next two blocks left m_axis before cycle %0d", runs_output);
  endtask

  // Every lane of every engine as the younger one. A 4 KB literal run and a 64-byte block on each
  // slot at once give every engine one such pair, and the 64-byte block, on the younger lane, must
  // leave long before the literal run has drained. One more block on every engine in between moves
  // each engine's pair to the other lanes for the second pass.
  task automatic younger_lanes();
    int       long_sources[SLOTS];
    int       short_sources[SLOTS];
    cmp_block long_block;
    cmp_block short_block;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < SLOTS; i++) begin
        long_sources[i] = sender.add_block(i, random_data(random, 4096), 1'b1);
        short_sources[i] = sender.add_block(i, text_data(random, 64), 1'b1);
      end
      wait_drained(4000);
      for (int i = 0; i < SLOTS; i++) begin
        long_block = source_block(long_sources[i], "younger lanes");
        short_block = source_block(short_sources[i], "younger lanes");
        if ((long_block != null) && (short_block != null)
            && (short_block.output_cycle > long_block.last_cycle + 200)) begin
          board.error($sformatf("younger lanes, pass %0d: the 64-byte block of slot %0d left m_axis at cycle %0d, %0d cycles after the 4 KB literal run before it had entered",
                                pass, i, short_block.output_cycle, short_block.output_cycle - long_block.last_cycle));
        end
      end
      if (pass == 0) begin
        send_text_blocks(1, 1024);
        wait_drained(2000);
      end
    end
  endtask

  // Sequences that close while a 1 KB literal run drains fill the lane's queue, and the engine
  // holds reconciliation until they leave. Blocks of four-byte matches at the fast level fill it
  // at two sequences a cycle, so the hold must act on the last cycle that it can. Two such blocks
  // on each slot at once put one on every lane.
  task automatic lane_queues_full();
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    wait_round_trip();
    allow_levels(1'b1, 1'b0, 1'b0);
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        void'(sender.add_block(i, dense_sequence_data(random), 1'b1));
      end
    end
    wait_drained(8000);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000);
    wait_round_trip();
    allow_current();
  endtask

  // A block behind a 4 KB block on the same engine. The engine lowers in_ready ahead of the 512th
  // word and keeps it low through its sweep of ten rounds, so a one-word block bound right behind
  // leaves its slot buffer only near the sweep's end. Each slot's 4 KB literal run keeps the other
  // lane of its engine busy, so the one-word block can only go to an engine that has just taken
  // a 512th word.
  task automatic one_word_after_4k();
    int       long_sources[SLOTS];
    int       word_sources[SLOTS];
    cmp_block long_block;
    cmp_block word_block;
    longint   gap;
    for (int i = 0; i < SLOTS; i++) begin
      long_sources[i] = sender.add_block(i, random_data(random, 4096), 1'b1);
      word_sources[i] = sender.add_block(i, text_data(random, 8), 1'b1);
    end
    wait_drained(4000);
    for (int i = 0; i < SLOTS; i++) begin
      long_block = source_block(long_sources[i], "one word after 4 KB");
      word_block = source_block(word_sources[i], "one word after 4 KB");
      if ((long_block == null) || (word_block == null)) begin
        continue;
      end
      gap = word_block.bound_cycle - long_block.left_cycle;
      $display("NOTE slot %0d: the one-word block left its slot buffer %0d cycles after the 4 KB block's last beat", i, gap);
      if (gap < MIN_BOUNDARY_CYCLES) begin
        board.error($sformatf("slot %0d: a one-word block left its slot buffer %0d cycles after the 4 KB block before it, while the engine's sweep keeps in_ready low for about 10",
                              i, gap));
      end
    end
  endtask

  // Runs of one value, 9 to 24 bytes, at each level and window code, and 4 KB runs at the reset
  // window code, on every slot at once, so that every engine takes each size: a match one byte back
  // then ends the block in the second beat of the extension's step, and a 4 KB run is one match
  // whose extension the tracker follows to the block's end
  task automatic runs_of_one_value();
    int          sizes[$];
    byte_queue_t data;
    for (int level = LEVEL_FAST; level <= LEVEL_DEEP; level++) begin
      for (int window = 0; window < 4; window++) begin
        sizes = '{9, 10, 11, 12, 13, 14, 15, 16, 20, 24};
        if (window == 3) begin
          sizes.push_back(4096);
        end
        ahb_write(ADDRESS_WINDOWS, 32'(window * 'h15));
        ahb_write(ADDRESS_CONTROL, 32'(1 + 2 * level));
        wait_round_trip();
        allow_levels(level == LEVEL_FAST, level == LEVEL_NORMAL, level == LEVEL_DEEP);
        foreach (sizes[k]) begin
          for (int i = 0; i < SLOTS; i++) begin
            data.delete();
            repeat (sizes[k]) begin
              data.push_back(8'((i == 0) ? 0 : 41 * i + k));
            end
            void'(sender.add_block(i, data, 1'b1));
          end
        end
        wait_drained(8000);
      end
    end
    ahb_write(ADDRESS_WINDOWS, 32'h0000_003C);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0000);
    wait_round_trip();
    allow_current();
  endtask

  task automatic test_short();
    int sizes[$];
    int waits_before;
    int checks_before;
    max_cycles = 60000;
    allow_current();

    lanes_one_engine();

    // three blocks would meet in one engine: a 4 KB literal run, then 64-byte blocks
    void'(sender.add_block(0, random_data(random, 4096), 1'b0));
    for (int b = 0; b < 8; b++) begin
      void'(sender.add_block(0, text_data(random, 64), 1'b1));
    end
    wait_drained(6000);

    // the same on every slot at once
    for (int i = 0; i < SLOTS; i++) begin
      void'(sender.add_block(i, random_data(random, 4096), 1'b1));
      for (int b = 0; b < 4; b++) begin
        void'(sender.add_block(i, text_data(random, 64), 1'b1));
      end
    end
    wait_drained(8000);

    younger_lanes();
    lane_queues_full();
    one_word_after_4k();
    runs_of_one_value();

    // sizes around the beat, the LZ4 end rules and the 4 KB cut, with m_axis stalls
    receiver.mode = READY_RANDOM;
    sender.idle_percent = 20;
    sizes = '{1, 5, 12, 13, 63, 64, 65, 127, 129, 1000, 4095, 4096, 4097, 8192, 6000};
    foreach (sizes[k]) begin
      void'(sender.add_block(k % SLOTS, ((k % 3) == 0) ? random_data(random, sizes[k]) : text_data(random, sizes[k]),
                             1'b1));
    end
    // a 4096-byte block without tlast is cut there, the rest is a new block
    void'(sender.add_block(1, text_data(random, 4096), 1'b0));
    void'(sender.add_block(1, text_data(random, 100), 1'b1));
    wait_drained(10000);

    // slot counts wrap past 32
    receiver.mode = READY_ALWAYS;
    sender.idle_percent = 0;
    for (int b = 0; b < 40; b++) begin
      void'(sender.add_block(5, text_data(random, 64 + 8 * (b % 17)), 1'b1));
    end
    wait_drained(8000);

    // a slot's count wraps while an old block of the slot is still leaving: a 4 KB literal run
    // whose beats m_axis takes slowly, then 40 one-beat blocks that the other engines finish
    // quickly; the block 32 behind it must not be bound before the old block's last beat has left
    waits_before = board.tag_waits;
    checks_before = board.tag_checks;
    slow_dest = board.next_count[0];
    slow_hold = 12;
    void'(sender.add_block(0, random_data(random, 4096), 1'b1));
    for (int b = 0; b < 40; b++) begin
      void'(sender.add_block(0, text_data(random, 64), 1'b1));
    end
    wait_drained(12000);
    slow_dest = -1;
    $display("NOTE %0d blocks met an older block of their tag, %0d of them while it was still in flight",
             board.tag_checks - checks_before, board.tag_waits - waits_before);
    if (board.tag_waits == waits_before) begin
      board.error("no block arrived while an older block of its slot and count was still in flight");
    end

    lanes_end_together();
    check_traffic_counters("after the short blocks");
  endtask

  // REGS: register map, byte lanes, bus behaviour and counters

  // Totals the bench counted, sampled every clk cycle, so a counter read can be bounded
  bit     polling = 1'b0;
  bit     poll_active = 1'b0;
  int     counter_polls = 0;
  longint in_history[$];
  longint out_history[$];
  longint stall_history[$];

  always @(posedge clk) begin
    if (poll_active) begin
      in_history.push_back(board.in_bytes);
      out_history.push_back(board.out_bytes);
      stall_history.push_back(stall_cycles);
    end
  end

  // A counter read in traffic lies between the bench's total a few round trips before the read and
  // its total at the read, and never goes back; a copy torn across the crossing would not
  task automatic poll_counters();
    logic [11:0] addresses[3] = '{ADDRESS_IN_BYTES, ADDRESS_OUT_BYTES, ADDRESS_STALL_CYCLES};
    longint      last[3] = '{0, 0, 0};
    longint      lowest;
    longint      highest;
    longint      start;
    logic [31:0] value;
    int          age;
    age = 3 * int'(ROUND_TRIP_HCLK * 2.5 / period_ns) + 16;
    in_history.delete();
    out_history.delete();
    stall_history.delete();
    poll_active = 1'b1;
    while (polling) begin
      wait_hclk(5);
      for (int k = 0; k < 3; k++) begin
        start = in_history.size();
        ahb_read(addresses[k], value);
        if (in_history.size() == 0) begin
          continue;
        end
        case (k)
          0: begin
            lowest = (start > age) ? in_history[start - age] : 0;
            highest = in_history[in_history.size() - 1];
          end
          1: begin
            lowest = (start > age) ? out_history[start - age] : 0;
            highest = out_history[out_history.size() - 1];
          end
          default: begin
            lowest = (start > age) ? stall_history[start - age] : 0;
            highest = stall_history[stall_history.size() - 1];
          end
        endcase
        counter_polls++;
        if ((longint'(value) < lowest) || (longint'(value) > highest) || (longint'(value) < last[k])) begin
          board.error($sformatf("%s reads %0d in traffic: the bench counted %0d to %0d over the last %0d cycles, and the read before gave %0d",
                                register_name(addresses[k]), value, lowest, highest, age, last[k]));
        end
        last[k] = longint'(value);
      end
    end
    poll_active = 1'b0;
  endtask

  task automatic test_regs();
    logic [11:0] rw[$];
    logic [11:0] all[$];
    logic [11:0] unmapped[$];
    logic [31:0] reset_value;
    logic [31:0] writable;
    logic [31:0] patterns[$];
    cmp_ahb_op   ops[$];
    cmp_ahb_op   op;
    vector_set   smoke;
    int          counts[3];
    int          counted[4] = '{0, 1, 3, 6};
    max_cycles = 30000;
    rw = '{ADDRESS_CONTROL, ADDRESS_DEPTH_FAST, ADDRESS_DEPTH_DEEP, ADDRESS_SIZE_POOR, ADDRESS_SIZE_GOOD,
           ADDRESS_WINDOWS};
    all = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_DEPTH_FAST, ADDRESS_DEPTH_DEEP, ADDRESS_SIZE_POOR,
            ADDRESS_SIZE_GOOD, ADDRESS_WINDOWS, ADDRESS_BLOCKS_FAST, ADDRESS_BLOCKS_NORMAL, ADDRESS_BLOCKS_DEEP,
            ADDRESS_IN_BYTES, ADDRESS_OUT_BYTES, ADDRESS_STALL_CYCLES};
    unmapped = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h804, 12'hFFC};

    // reset values
    foreach (all[i]) begin
      void'(register_info(all[i], reset_value, writable));
      ahb_expect(all[i], reset_value, "after reset");
    end
    foreach (unmapped[i]) begin
      ahb_expect(unmapped[i], 32'h0, "unmapped, after reset");
    end

    // every RW field, and nothing beyond it
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_1001};
    foreach (rw[i]) begin
      void'(register_info(rw[i], reset_value, writable));
      foreach (patterns[p]) begin
        ahb_write(rw[i], patterns[p]);
        ahb_expect(rw[i], patterns[p] & writable, $sformatf("after writing 0x%08h", patterns[p]));
      end
    end

    // byte and halfword writes change only their lanes
    foreach (rw[i]) begin
      void'(register_info(rw[i], reset_value, writable));
      ahb_write(rw[i], 32'h0000_0000);
      for (int lane = 0; lane < 4; lane++) begin
        op = new(1'b1, rw[i] + 12'(lane), 3'd0, 32'hFFFF_FFFF);
        ahb_transfer(op);
        ahb_expect(rw[i], (32'hFFFF_FFFF >> (24 - 8 * lane)) & writable,
                   $sformatf("after byte writes of all ones to lanes 0 to %0d", lane));
      end
      ahb_write(rw[i], 32'h0000_0000);
      op = new(1'b1, rw[i] + 12'd1, 3'd0, 32'h1122_3344);
      ahb_transfer(op);
      ahb_expect(rw[i], 32'h0000_3300 & writable, "after a byte write of 0x11223344 to lane 1");
      op = new(1'b1, rw[i] + 12'd2, 3'd1, 32'h5566_7788);
      ahb_transfer(op);
      ahb_expect(rw[i], (32'h5566_3300) & writable, "after a halfword write of 0x55667788 to lanes 2 and 3");
      op = new(1'b1, rw[i], 3'd1, 32'h99AA_BBCC);
      ahb_transfer(op);
      ahb_expect(rw[i], (32'h5566_BBCC) & writable, "after a halfword write of 0x99AABBCC to lanes 0 and 1");
      ahb_write(rw[i], reset_value);
    end

    // read-only and unmapped writes are ignored
    ahb_write(ADDRESS_ID, 32'h0);
    ahb_expect(ADDRESS_ID, ID_VALUE, "after a write to ID");
    for (int i = 7; i < 13; i++) begin
      ahb_write(all[i], 32'hFFFF_FFFF);
      ahb_expect(all[i], 32'h0, $sformatf("after a write to %s", register_name(all[i])));
    end
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "after a write to an unmapped address");
    end
    foreach (all[i]) begin
      void'(register_info(all[i], reset_value, writable));
      ahb_expect(all[i], reset_value, "after writes to read-only and unmapped addresses");
    end
    settings.defaults();

    // back-to-back transfers: each read sees the write before it
    ops.delete();
    foreach (rw[i]) begin
      void'(register_info(rw[i], reset_value, writable));
      op = new(1'b1, rw[i], 3'd2, 32'h0000_0006 + 32'(i));
      ops.push_back(op);
      op = new(1'b0, rw[i], 3'd2, '0);
      ops.push_back(op);
    end
    // an IDLE cycle with hsel high, and a transfer to another slave with wait states, write nothing
    op = new(1'b1, ADDRESS_DEPTH_FAST, 3'd2, 32'h0000_ABCD);
    op.idle_transfer = 1'b1;
    ops.push_back(op);
    op = new(1'b1, ADDRESS_DEPTH_DEEP, 3'd2, 32'h0000_DCBA);
    op.select = 1'b0;
    op.other_waits = 2;
    ops.push_back(op);
    op = new(1'b0, ADDRESS_DEPTH_FAST, 3'd2, '0);
    ops.push_back(op);
    op = new(1'b0, ADDRESS_DEPTH_DEEP, 3'd2, '0);
    ops.push_back(op);
    foreach (ops[i]) begin
      master.queue.push_back(ops[i]);
    end
    while (!ops[ops.size() - 1].done) begin
      @(posedge hclk);
    end
    foreach (rw[i]) begin
      void'(register_info(rw[i], reset_value, writable));
      if (ops[2 * i + 1].read_data !== ((32'h0000_0006 + 32'(i)) & writable)) begin
        board.error($sformatf("pipelined read of %s after a write reads 0x%08h, expected 0x%08h",
                              register_name(rw[i]), ops[2 * i + 1].read_data, (32'h6 + 32'(i)) & writable));
      end
    end
    if (ops[ops.size() - 2].read_data !== 32'h0000_0007) begin
      board.error($sformatf("DEPTH_FAST reads 0x%08h after an IDLE cycle with hsel high, expected 0x00000007",
                            ops[ops.size() - 2].read_data));
    end
    if (ops[ops.size() - 1].read_data !== 32'h0000_0008) begin
      board.error($sformatf("DEPTH_DEEP reads 0x%08h after a transfer to another slave, expected 0x00000008",
                            ops[ops.size() - 1].read_data));
    end
    foreach (rw[i]) begin
      void'(register_info(rw[i], reset_value, writable));
      ahb_write(rw[i], reset_value);
    end
    settings.defaults();

    // counters after known traffic, one level forced at a time, with m_axis stalls
    smoke = load_set("smoke");
    if (smoke == null) begin
      return;
    end
    read_level_counters(counts);
    receiver.mode = READY_RANDOM;
    for (int level = 0; level < 3; level++) begin
      ahb_write(ADDRESS_CONTROL, 32'(1 + 2 * level));
      wait_round_trip();
      allow_levels(level == 0, level == 1, level == 2);
      foreach (counted[b]) begin
        void'(sender.add_block((b + level) % SLOTS, smoke.input_bytes(counted[b]), 1'b1));
      end
      polling = 1'b1;
      fork
        poll_counters();
      join_none
      wait_drained(4000);
      polling = 1'b0;
      wait_hclk(40);
    end
    receiver.mode = READY_ALWAYS;
    $display("NOTE %0d counter reads in traffic", counter_polls);
    expect_level_counts(counts, 4, 4, 4, "after four blocks at each forced level");
    check_traffic_counters("after known traffic");
    if (stall_cycles == 0) begin
      board.error("the traffic saw no stall cycle, so STALL_CYCLES was not exercised");
    end
  endtask

  task automatic restore_defaults();
    ahb_write(ADDRESS_CONTROL, 32'h0);
    ahb_write(ADDRESS_DEPTH_FAST, 32'h800);
    ahb_write(ADDRESS_DEPTH_DEEP, 32'h40);
    ahb_write(ADDRESS_SIZE_POOR, 32'hF00);
    ahb_write(ADDRESS_SIZE_GOOD, 32'h800);
    ahb_write(ADDRESS_WINDOWS, 32'h3C);
  endtask

  // LEVELS: the decision of every block, one block at a time on the first idle engine

  int level_counts[3];

  // Sends one block alone and checks the level it got; the depth changes to next_depth once
  // the block is bound, before its engine reports it done. Returns its compressed size.
  task automatic level_block(input string what, input byte_queue_t data, input int level,
                             input int next_depth, output int compressed_size);
    int expected[3];
    cmp_block block;
    board.allowed_fields.delete();
    board.allowed_fields.push_back(settings.field(level));
    void'(sender.add_block(0, data, 1'b1));
    while (sender.total_queued() != 0) begin
      @(posedge clk);
    end
    if (next_depth >= 0) begin
      set_depth(next_depth);
    end
    wait_drained(4000);
    block = board.finished[board.finished.size() - 1];
    compressed_size = block.compressed_size;
    expected = '{0, 0, 0};
    expected[level] = 1;
    expect_level_counts(level_counts, expected[0], expected[1], expected[2],
                        $sformatf("%s (%s expected)", what, level_text(level)));
    $display("NOTE %s: %0d bytes to %0d, level field 0x%02h%s", what, data.size(), compressed_size,
             settings.field(level), (block.matched_level >= 0) ? ", equal to the model" : "");
  endtask

  // Six blocks at once, one on each slot, so that every engine takes one; all must get `level`
  task automatic level_round(input string what, input int level);
    int expected[3];
    allow_levels(level == LEVEL_FAST, level == LEVEL_NORMAL, level == LEVEL_DEEP);
    for (int i = 0; i < SLOTS; i++) begin
      void'(sender.add_block(i, text_data(random, 1024), 1'b1));
    end
    wait_drained(4000);
    expected = '{0, 0, 0};
    expected[level] = SLOTS;
    expect_level_counts(level_counts, expected[0], expected[1], expected[2],
                        $sformatf("%s (%s expected on all six engines)", what, level_text(level)));
  endtask

  task automatic test_levels();
    vector_set smoke;
    int        size;
    int        smoke_blocks[$];
    logic [7:0] field;
    int        level;
    byte_queue_t far;
    max_cycles = 40000;
    smoke = load_set("smoke");
    if (smoke == null) begin
      return;
    end
    read_level_counters(level_counts);

    // depth against DEPTH_FAST and DEPTH_DEEP, at the defaults
    level_block("first block, depth 0x100", text_data(random, 512), LEVEL_NORMAL, 16'h0800, size);
    level_block("depth equal to DEPTH_FAST", text_data(random, 512), LEVEL_FAST, 16'h07FF, size);
    level_block("depth one below DEPTH_FAST", text_data(random, 512), LEVEL_NORMAL, 16'h0040, size);
    level_block("depth equal to DEPTH_DEEP", text_data(random, 512), LEVEL_DEEP, 16'h0041, size);
    level_block("depth one above DEPTH_DEEP", text_data(random, 512), LEVEL_NORMAL, 16'h0010, size);

    // last size against SIZE_GOOD and SIZE_POOR at a low depth
    ahb_write(ADDRESS_SIZE_GOOD, 32'(size));
    wait_round_trip();
    level_block("last size equal to SIZE_GOOD", text_data(random, 512), LEVEL_DEEP, -1, size);
    ahb_write(ADDRESS_SIZE_GOOD, 32'(size - 1));
    wait_round_trip();
    level_block("last size one above SIZE_GOOD", text_data(random, 512), LEVEL_NORMAL, -1, size);
    ahb_write(ADDRESS_SIZE_POOR, 32'(size));
    wait_round_trip();
    level_block("last size equal to SIZE_POOR", text_data(random, 512), LEVEL_FAST, -1, size);
    ahb_write(ADDRESS_SIZE_POOR, 32'(size + 1));
    ahb_write(ADDRESS_SIZE_GOOD, 32'h800);
    wait_round_trip();
    level_block("last size one below SIZE_POOR", text_data(random, 512), LEVEL_DEEP, 16'h0100, size);
    ahb_write(ADDRESS_SIZE_POOR, 32'hF00);
    wait_round_trip();
    level_block("incompressible block, depth 0x100", random_data(random, 4096), LEVEL_NORMAL, 16'h0010, size);
    level_block("depth 0x10 after an incompressible block", text_data(random, 512), LEVEL_FAST, -1, size);

    // CONTROL.force overrides everything; forced level 3 is deep
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_round_trip();
    level_block("forced fast at depth 0x10", text_data(random, 512), LEVEL_FAST, -1, size);
    ahb_write(ADDRESS_CONTROL, 32'h3);
    wait_round_trip();
    level_block("forced normal", text_data(random, 512), LEVEL_NORMAL, -1, size);
    ahb_write(ADDRESS_CONTROL, 32'h7);
    wait_round_trip();
    level_block("forced level 3", text_data(random, 512), LEVEL_DEEP, 16'hFFFF, size);
    ahb_write(ADDRESS_CONTROL, 32'h5);
    wait_round_trip();
    level_block("forced deep at depth 0xFFFF", text_data(random, 512), LEVEL_DEEP, 16'h0010, size);

    // extreme thresholds
    ahb_write(ADDRESS_CONTROL, 32'h0);
    ahb_write(ADDRESS_DEPTH_FAST, 32'h0);
    wait_round_trip();
    level_block("DEPTH_FAST 0", text_data(random, 512), LEVEL_FAST, 16'hFFFE, size);
    ahb_write(ADDRESS_DEPTH_FAST, 32'hFFFF);
    ahb_write(ADDRESS_DEPTH_DEEP, 32'hFFFF);
    ahb_write(ADDRESS_SIZE_GOOD, 32'h1FFF);
    wait_round_trip();
    level_block("DEPTH_DEEP 0xFFFF at depth 0xFFFE", text_data(random, 512), LEVEL_DEEP, 16'h0100, size);
    restore_defaults();

    // an engine keeps its decision until its next report or a threshold change: a depth change in
    // between reaches no block, on any engine
    set_depth(16'h0900);
    ahb_write(ADDRESS_DEPTH_DEEP, 32'h41);
    wait_round_trip();
    set_depth(16'h0100);
    wait_cycles(40);
    level_round("thresholds changed at depth 0x900, blocks bound at depth 0x100", LEVEL_FAST);
    // the reports above came at depth 0x100; every output has left, so every report is long past
    wait_cycles(40);
    set_depth(16'h0900);
    wait_cycles(40);
    level_round("reports at depth 0x100, blocks bound at depth 0x900", LEVEL_NORMAL);
    restore_defaults();

    // window per level: a repeat 1500 bytes back is out of reach at 1 KB, in reach at 2 KB
    far = far_repeat_data(random, 2048, 400, 1500);
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_round_trip();
    level_block("fast, 1 KB window, repeat 1500 bytes back", far, LEVEL_FAST, -1, size);
    if (size < 2048) begin
      board.error($sformatf("a 1 KB window compressed random data with a repeat 1500 bytes back to %0d bytes", size));
    end
    ahb_write(ADDRESS_WINDOWS, 32'h3D);
    wait_round_trip();
    level_block("fast, 2 KB window, repeat 1500 bytes back", far, LEVEL_FAST, -1, size);
    if (lz4_largest_offset(board.finished[board.finished.size() - 1].compressed) <= 1024) begin
      board.error("a 2 KB window gave no match offset above 1024 on a repeat 1500 bytes back");
    end
    if (size > 2048 - 300) begin
      board.error($sformatf("a 2 KB window left random data with a 400-byte repeat 1500 bytes back at %0d bytes", size));
    end

    // level and window of every kind, against the model's bytes
    smoke_blocks = '{0, 1, 2, 3, 6, 7, 8, 11};
    foreach (smoke_blocks[k]) begin
      field = smoke.blocks[smoke_blocks[k]].level;
      level = (field[1:0] == 2'd3) ? LEVEL_DEEP : int'(field[1:0]);
      ahb_write(ADDRESS_CONTROL, 32'(1 + 2 * int'(field[1:0])));
      ahb_write(ADDRESS_WINDOWS, (32'h3C & ~(32'h3 << (2 * level))) | (32'(field[3:2]) << (2 * level)));
      wait_round_trip();
      level_block($sformatf("smoke block %0d, level field 0x%02h", smoke_blocks[k], field),
                  smoke.input_bytes(smoke_blocks[k]), level, -1, size);
      if (board.finished[board.finished.size() - 1].matched_level < 0) begin
        board.error($sformatf("smoke block %0d at level field 0x%02h was not compared with the model",
                              smoke_blocks[k], field));
      end
    end
  endtask

  // TIMING: slots paused at random while m_axis stalls, every port transfer held to its cycle

  localparam longint TIMING_SEED = 38;

  bit pausing = 1'b0;

  // Each slot alternates runs of sending and of pausing, their lengths drawn from its own source
  task automatic pause_slots(cmp_random pause_random, input int longest_run, input int longest_pause);
    int remaining[SLOTS];
    for (int i = 0; i < SLOTS; i++) begin
      remaining[i] = pause_random.range(1, longest_run);
    end
    while (pausing) begin
      @(posedge clk);
      for (int i = 0; i < SLOTS; i++) begin
        remaining[i]--;
        if (remaining[i] <= 0) begin
          sender.slot_enabled[i] = !sender.slot_enabled[i];
          remaining[i] = sender.slot_enabled[i] ? pause_random.range(1, longest_run)
                                                : pause_random.range(1, longest_pause);
        end
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      sender.slot_enabled[i] = 1'b1;
    end
  endtask

  // Three blocks on every slot, 1 to 4 KB, text or random bytes. The sources have a fixed seed,
  // so that the trace does not follow +seed.
  task automatic test_timing();
    cmp_random   data_random;
    cmp_random   pause_random;
    word_queue_t reference;
    string       message;
    int          length;
    int          size;
    max_cycles = 12000;
    allow_current();
    data_random = new(TIMING_SEED);
    pause_random = new(TIMING_SEED + 4000);
    receiver.random = new(TIMING_SEED + 2000);
    receiver.mode = READY_STALLS;
    timing_events.delete();
    timing_start = cycle;
    timing_record = 1'b1;
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (data_random.chance(30)) begin
          size = data_random.range(1024, 4096);
          void'(sender.add_block(i, random_data(data_random, size), 1'b1));
        end else begin
          size = data_random.range(1024, 4096);
          void'(sender.add_block(i, text_data(data_random, size), 1'b1));
        end
      end
    end
    pausing = 1'b1;
    fork
      pause_slots(pause_random, 30, 60);
    join_none
    wait_drained(10000);
    pausing = 1'b0;
    receiver.mode = READY_ALWAYS;
    wait_cycles(4);
    timing_record = 1'b0;
    if ($test$plusargs("timing_trace")) begin
      foreach (timing_events[i]) begin
        $display("TIMING %016h", timing_events[i]);
      end
      $display("NOTE timing: %0d transfers printed, not compared", timing_events.size());
      return;
    end

    message = read_hex_file({cases_directory, "/top_timing_trace.hex"}, reference);
    if (message != "") begin
      board.error($sformatf("timing: %s", message));
      return;
    end
    length = (reference.size() < timing_events.size()) ? reference.size() : timing_events.size();
    for (int i = 0; i < length; i++) begin
      if (timing_events[i] != reference[i]) begin
        board.error($sformatf("timing: transfer %0d is %016h, the reference holds %016h (kind, value, cycle)",
                              i, timing_events[i], reference[i]));
        return;
      end
    end
    if (reference.size() != timing_events.size()) begin
      board.error($sformatf("timing: %0d transfers, the reference holds %0d", timing_events.size(), reference.size()));
      return;
    end
    $display("NOTE timing: %0d transfers at the reference's cycles", timing_events.size());
  endtask

  // MUTANTS LEFT STANDING
  //
  // The test input of a clock gate stuck at 0. The gate's enable is the OR of its functional
  // enable and its test input, which is scan_en, and the specification holds scan_en at 0 outside
  // scan shift. With scan_en at 0 the two gates give the same clock in every cycle, so no
  // functional port sequence tells them apart. Shift itself is checked on the netlist.
  //
  // In the engine's reconciliation, the clip term of a second direct match taken as false where
  // it sets cover_length12. The term is verdict1.special or a known clip of the head result. A known
  // clip means an extension end past N - 5 (N the block length), and head_flags holds clipped and
  // length12 from the same bounds, so length12 is 0 there and the term changes nothing. A special
  // selection is six bytes that end a block whose length is a multiple of 8, the last selection
  // the block can have, since a position is looked up only when its six bytes lie in the block.
  // Every branch of the register writes cover_length12 in every cycle, so the mutant's value lives
  // for the one cycle after that step, and it is read only by emits0, emits1 and shortened_emits,
  // each for an entry that starts below covered. In that cycle covered is 0 after a block end, or
  // N - 5 with the block end pending, which takes the step without a read, or N - 5 with only the
  // block's end marker left, which ends the block without a read. No output differs.

  // MUTANTS CAUGHT ONLY BY THE TIMING RUN
  //
  // A term of the engine's pipeline_busy (hash_valid, hash_sweep and arbiter_valid) stuck at 0.
  // The sweep term never acts alone, because the round before it is in E2. The other two keep the
  // front's clock for a word in E1 or E2 when E3 to E6 are empty, no word is at the pins or in the
  // edge FIFO, and no last word, sweep or second round waits. The top's ports reach that state when
  // a tail stall ends with one word left in the edge FIFO while the sender pauses the slot and m_axis
  // stalls. The word issued then waits in E1 or E2 until the next word arrives, nothing is lost or
  // reordered, and the slot's later credit pulses can move by a cycle. The specification leaves the
  // time of a credit open, so no check derived from it fails the mutant. The timing run holds every
  // credit pulse and beat to the cycles in top_timing_trace.hex instead. With the term stuck in
  // engine 2 the run reaches the state once, and two credit pulses of slot 5 about 5400 cycles
  // into the run come a cycle early, so the run fails at transfer 1783 of 1953. After a change
  // that moves the top's port timing on purpose, make top-bench-timing writes the reference again.

  initial begin
    #(0.01);
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "workload":   test_workload();
      "deepslot":   test_deepslot();
      "tready":     test_tready();
      "core_reset": test_core_reset();
      "ahb_reset":  test_ahb_reset();
      "short":      test_short();
      "regs":       test_regs();
      "levels":     test_levels();
      "timing":     test_timing();
      default: begin
        board.error($sformatf("unknown test %s", test_name));
      end
    endcase
    end_test();
  end

endmodule
