// Input register of the 512-bit stream, a two-entry skid buffer with its ready from a flop.
module cmp_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  // INPUT PORTS
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // BEAT TO THE DISPATCHER
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_keep,
  output logic [2:0]   beat_slot,
  output logic         beat_last,
  input  logic         beat_take
);

  logic         main_valid;
  logic [511:0] main_data;
  logic [63:0]  main_keep;
  logic [2:0]   main_slot;
  logic         main_last;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic [2:0]   skid_slot;
  logic         skid_last;

  logic         ready;
  logic         accept;
  logic         main_free;
  logic         skid_open;
  logic         skid_valid_next;
  logic         main_clk;
  logic         skid_clk;

  assign accept    = s_axis_tvalid && ready;
  assign main_free = !main_valid || beat_take;
  assign skid_open = !main_free && ready;

  // The skid entry fills only while the head waits, and empties into the head when it moves
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      ready      <= !skid_valid_next;
    end
  end

  // ENTRIES
  // The entries load whenever they may hold a new beat, whether or not one is presented, so
  // s_axis_tvalid reaches only the valid flags and not the 577 enables.
  cmp_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  cmp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
      main_keep <= skid_keep;
      main_slot <= skid_slot;
      main_last <= skid_last;
    end else begin
      main_data <= s_axis_tdata;
      main_keep <= s_axis_tkeep;
      main_slot <= s_axis_tid;
      main_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_keep <= s_axis_tkeep;
    skid_slot <= s_axis_tid;
    skid_last <= s_axis_tlast;
  end

  assign s_axis_tready = ready;
  assign beat_valid    = main_valid;
  assign beat_data     = main_data;
  assign beat_keep     = main_keep;
  assign beat_slot     = main_slot;
  assign beat_last     = main_last;

  // CHECKS
  skid_never_overwritten : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    skid_valid |-> !accept);

endmodule
