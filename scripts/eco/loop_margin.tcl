# Setup slack of the match-selection loop (the registers of u_select) and of the
# stage ahead of it (u_compare's registers, where the margin's gates stand), at
# the slow corner on the extracted wires of a final layout
source flow/common/kit.tcl
source flow/common/stage.tcl
set out $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

load_stage $out/5_final.odb 1
read_spef $out/5_final.spef
set report [open $::env(LOOP_REPORT) w]
foreach {name pattern} {loop u_select.* stage_e5 u_compare.*} {
  set pins [get_pins -quiet $pattern/D]
  if {[llength $pins] == 0} {
    error "loop margin: no register matches $pattern"
  }
  set path [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  set slack [get_property [lindex $path 0] slack]
  puts $report [format "%s %s setup_slack_ps=%.1f" $name $pattern $slack]
  puts [format "LOOP %s %s setup_slack_ps=%.1f" $name $pattern $slack]
}
close $report
