# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# Re-read after the clock tree: port budgets then count from the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en high, which also opens every clock gate; functional mode holds it low.
set_case_analysis $shift_mode [get_ports scan_en]

# SCAN HOPS
# The scan swap brings the scan data pins, which capture only while scan_en is high.
if {!$shift_mode} {
  set scan_data_pins [get_pins -quiet */SI]
  if {[llength $scan_data_pins] > 0} {
    # Functional mode holds every scan mux on its data input, so the hops between chain neighbours are timed in shift alone.
    set_false_path -setup -to $scan_data_pins
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register-file macro has only a typical timing view, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT LOADS
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# INPUT STREAM, WEST
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tid* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 360 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_feedback [get_ports {s_axis_tready s_axis_credit*}]
set_output_delay {*}$core -max 320 $stream_feedback
set_output_delay {*}$core -min 0 $stream_feedback

# OUTPUT STREAM, EAST
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tdest* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 320 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 360 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# SIDEBAND, NORTH
set_input_delay {*}$core -max 400 [get_ports dma_queue_depth*]
set_input_delay {*}$core -min 0 [get_ports dma_queue_depth*]

# REGISTER BUS, NORTH
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus -max 1250 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1250 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# SCAN, SOUTH
# Chains 0 to 15 shift on clk and chain 16 on hclk. The chain ends are functional
# flops that also run at speed, so the scan ports take their domain's stream or bus budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 360 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 320 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus -max 1250 [get_ports {scan_in[16]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus -max 1250 [get_ports {scan_out[16]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[16]}]

# RESETS
# rst_n and hresetn are asserted asynchronously and reach only the two-flop reset
# synchronizers of both domains. One core period bounds the wire to the first stages.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n hresetn}]
# A hold check means nothing where the first stage of a synchronizer may go metastable.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CROSSINGS
# Every path between clk and hclk is a held word or a toggle into a synchronizer.
# Thresholds cross to clk within one core period, so the held word settles before the synchronized toggle selects it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# Hold between the two unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Counter copies and acknowledges cross to hclk within the same bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# Hold between the two unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
