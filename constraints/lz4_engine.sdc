# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# LINK BUDGETS
# Both ends of every link are flops. Of the 800 ps path the top keeps 550 ps and the
# engine 250 ps, so each engine port sees 800 - 250 = 550 ps used outside.
# The synchronous reset comes from a flop of the top's reset synchronizer and takes the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_inputs [get_ports {in_valid in_data* in_keep* in_last in_level* out_ready rst_n scan_in*}]
set link_outputs [get_ports {in_ready out_valid out_data* out_keep* out_last done_valid done_size* scan_out*}]
set_input_delay {*}$outside -max 550 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 550 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
