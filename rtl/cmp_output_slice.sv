// Two-entry AXI4-Stream register slice in front of the output port.
module cmp_output_slice (
  input  logic         clk,
  input  logic         reset_n,

  // BEAT FROM THE SEQUENCER
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_keep,
  input  logic [7:0]   beat_dest,
  input  logic         beat_last,
  output logic         beat_ready,

  // OUTPUT PORTS
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [7:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic         main_valid;
  logic [511:0] main_data;
  logic [63:0]  main_keep;
  logic [7:0]   main_dest;
  logic         main_last;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic [7:0]   skid_dest;
  logic         skid_last;

  logic         ready;
  logic         accept;
  logic         main_free;
  logic         skid_valid_next;

  logic [511:0] data_if_taken;
  logic [63:0]  keep_if_taken;
  logic [7:0]   dest_if_taken;
  logic         last_if_taken;
  logic [511:0] data_if_held;
  logic [63:0]  keep_if_held;
  logic [7:0]   dest_if_held;
  logic         last_if_held;

  // m_axis_tready arrives late (440 ps inside the die) and would otherwise drive the
  // enables of every entry register. It only selects, at each head register's input,
  // between two next values that are ready a cycle ahead from registers and the
  // incoming beat, and it never reaches the skid entry's data.
  assign accept    = beat_valid && ready;
  assign main_free = !main_valid || m_axis_tready;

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

  // HEAD ENTRY
  // Taken: the skid entry moves up, or else an accepted beat, or else nothing changes.
  // Held: an empty head takes the accepted beat (the skid entry is only ever full
  // behind a full head), a full head keeps its beat.
  always_comb begin
    if (skid_valid) begin
      data_if_taken = skid_data;
      keep_if_taken = skid_keep;
      dest_if_taken = skid_dest;
      last_if_taken = skid_last;
    end else if (accept) begin
      data_if_taken = beat_data;
      keep_if_taken = beat_keep;
      dest_if_taken = beat_dest;
      last_if_taken = beat_last;
    end else begin
      data_if_taken = main_data;
      keep_if_taken = main_keep;
      dest_if_taken = main_dest;
      last_if_taken = main_last;
    end
    if (!main_valid && accept) begin
      data_if_held = beat_data;
      keep_if_held = beat_keep;
      dest_if_held = beat_dest;
      last_if_held = beat_last;
    end else begin
      data_if_held = main_data;
      keep_if_held = main_keep;
      dest_if_held = main_dest;
      last_if_held = main_last;
    end
  end

  always_ff @(posedge clk) begin
    main_data <= m_axis_tready ? data_if_taken : data_if_held;
  end

  // The sideband fields are reset so that no output but the data is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_keep <= '0;
      main_dest <= '0;
      main_last <= 1'b0;
    end else begin
      main_keep <= m_axis_tready ? keep_if_taken : keep_if_held;
      main_dest <= m_axis_tready ? dest_if_taken : dest_if_held;
      main_last <= m_axis_tready ? last_if_taken : last_if_held;
    end
  end

  // SKID ENTRY
  // Loaded with every beat accepted behind a full head. When the head leaves in the
  // same cycle the skid entry is marked empty, so what it loaded then is never read.
  always_ff @(posedge clk) begin
    if (main_valid && accept) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_dest <= beat_dest;
      skid_last <= beat_last;
    end
  end

  assign beat_ready    = ready;
  assign m_axis_tvalid = main_valid;
  assign m_axis_tdata  = main_data;
  assign m_axis_tkeep  = main_keep;
  assign m_axis_tdest  = main_dest;
  assign m_axis_tlast  = main_last;

  // CHECKS
  // The held value of an empty head and the skid entry's loading rely on this
  skid_only_behind_head : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    skid_valid |-> main_valid);

  beat_held_until_taken : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep)
                                           && $stable(m_axis_tdest) && $stable(m_axis_tlast)));

endmodule
