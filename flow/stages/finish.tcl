source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl
set block_name $::env(BLOCK)
set out $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

load_stage $out/4_route.odb 1
source flow/$block_name/setup.tcl

if {[info exists input_setup_target]} {
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
  trim_input_paths [get_ports $input_trim_ports] $input_setup_target $input_hold_floor
}

filler_placement $fill_cells
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's patches
write_db $out/5_final.odb
write_def $out/5_final.def
write_verilog $out/5_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/5_final_pg.v

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage 5_final
report_clock_skew >> $out/reports/5_final.rpt
report_clock_latency >> $out/reports/5_final.rpt
report_clock_arrivals $out/reports/5_final.rpt
report_wire_length -summary >> $out/reports/5_final.rpt
write_spef $out/5_final.spef
