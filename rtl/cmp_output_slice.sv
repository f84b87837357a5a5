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
  logic         main_load;
  logic         skid_load;
  logic         skid_valid_next;

  // m_axis_tready is used as it arrives: it only moves the head and the skid entry
  assign accept    = beat_valid && ready;
  assign main_free = !main_valid || m_axis_tready;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = !main_free && accept;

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
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : beat_data;
    end
  end

  // The sideband fields are reset so that no output but the data is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_keep <= '0;
      main_dest <= '0;
      main_last <= 1'b0;
    end else if (main_load) begin
      if (skid_valid) begin
        main_keep <= skid_keep;
        main_dest <= skid_dest;
        main_last <= skid_last;
      end else begin
        main_keep <= beat_keep;
        main_dest <= beat_dest;
        main_last <= beat_last;
      end
    end
  end

  // SKID ENTRY
  always_ff @(posedge clk) begin
    if (skid_load) begin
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
  beat_held_until_taken : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep)
                                           && $stable(m_axis_tdest) && $stable(m_axis_tlast)));

endmodule
