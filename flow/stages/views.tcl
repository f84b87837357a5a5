source flow/common/kit.tcl
set block_name $::env(BLOCK)
set out $::env(BLOCK_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view took the slow
# corner's clock-to-output.
read_kit [list $corner]
read_db $out/5_final.odb

# The clock port's driving cell would be counted into every arc of the view
set source [open $::env(SDC)]
set view_sdc [open $out/views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $out/views.sdc
set_propagated_clock [all_clocks]
set_kit_rc

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_timing_model -corner $corner -library_name ${block_name}_$corner $out/${block_name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$block_name.lef
}
