source flow/common/kit.tcl
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# One corner a session, as for the timing views
read_kit [list $corner]
read_db $::env(BLOCK_BUILD)/5_final.odb

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF)
