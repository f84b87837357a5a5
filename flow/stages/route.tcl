source flow/common/kit.tcl
source flow/common/stage.tcl
set block_name $::env(BLOCK)
set out $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

load_stage $out/3_cts.odb 1
source flow/$block_name/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 4_global_route

repair_timing {*}$route_repair -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage 4_global_route_repaired
write_db $out/4_global_route.odb

detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# Setup and hold on the extracted wires, repaired as an edit of the routed
# design: the global-route estimate read the top up to 80 ps worse than
# extraction, in places better, and its repair chased both
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage 4_route_extracted
global_route -start_incremental
# A level may ask the edit for setup margin too (flat timing reads a few ps
# worse than the level alone)
set routed_setup {}
if {[info exists routed_setup_margin]} {
  set routed_setup [list -setup_margin $routed_setup_margin]
}
# A level may also ask for hold margin at inputs whose budget is taken from
# the mean clock arrival: flat timing takes that mean over the partitions'
# registers too, and reads those paths later than the level alone
set input_allowance {}
if {[info exists routed_input_hold_allowance]} {
  set input_allowance [list [at_mean_arrival clk] [get_ports $routed_input_hold_ports]]
  set_input_delay {*}[lindex $input_allowance 0] -min [expr {-$routed_input_hold_allowance}] [lindex $input_allowance 1]
}
repair_timing -setup -hold {*}$routed_setup -hold_margin $routed_hold_margin
if {[llength $input_allowance]} {
  set_input_delay {*}[lindex $input_allowance 0] -min 0 [lindex $input_allowance 1]
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
write_db $out/4_route.odb
write_def $out/4_route.def
