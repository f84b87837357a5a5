source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl
set block_name $::env(BLOCK)
set out $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

load_stage $out/2_place.odb
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

clock_tree_synthesis {*}$cts_arguments
if {[info exists shared_clock_macros]} {
  join_clock_pins $shared_clock_macros
}
# A level may delay its partitions' clock pins by one buffer past the tree
if {[info exists partition_clock_delay_cell]} {
  foreach pin [get_pins $partition_clock_pins] {
    set name [string map {/ _} [get_full_name $pin]]_delay
    insert_buffer -buffer_cell $partition_clock_delay_cell -load_pins $pin -buffer_name $name -net_name $name
  }
}
source scripts/scan_reorder.tcl
# The reordered chains bring new scan wires, some long, which need buffers
estimate_parasitics -placement
repair_design
detailed_placement

# Port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_cts
report_clock_skew >> $out/reports/3_cts.rpt
report_clock_arrivals $out/reports/3_cts.rpt
write_db $out/3_cts.odb
write_def $out/3_cts.def
