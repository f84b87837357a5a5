source flow/common/kit.tcl
set corner $::env(BUDGET_CORNER)
set database $::env(BUDGET_ENGINE_DB)
set parasitics $::env(BUDGET_ENGINE_SPEF)
set result $::env(BUDGET_OUT)/engine_$corner.txt
set_thread_count $::env(THREADS)
file delete -force $result

proc stop {message} {
  puts "FAIL engine reference: $message"
  exit 1
}

foreach file [list $database $parasitics] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty $file"
  }
}
if {[file mtime $parasitics] < [file mtime $database]} {
  stop "$parasitics is older than $database"
}

# ENGINE
read_kit [list $corner]
read_db $database

# The timing views are written without the clock port's driving cell, so the
# latency here counts from an ideal edge at the clock pin, as the views do.
set source [open constraints/lz4_engine.func.sdc]
set view_sdc [open $::env(BUDGET_OUT)/engine_view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $::env(BUDGET_OUT)/engine_view.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# MEAN REGISTER LATENCY
# The engine's port budgets count from its registers' mean clock arrival.
# Macros and clock gates are no registers of the tree and are left out.
set early {}
set late {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  set early_arrival [get_property $pin arrival_min_rise]
  set late_arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival] ||
      abs($early_arrival) > 1e6 || abs($late_arrival) > 1e6} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  lappend early $early_arrival
  lappend late $late_arrival
}
if {[llength $early] == 0} {
  stop "clk reaches no register"
}
set count [llength $early]
set early_mean [expr {[tcl::mathop::+ {*}$early] / $count}]
set late_mean [expr {[tcl::mathop::+ {*}$late] / $count}]

set channel [open $result w]
puts $channel [format "corner %s registers %d early %.2f late %.2f" $corner $count $early_mean $late_mean]
close $channel
puts [format "engine reference, %s: %d registers, mean clock latency %.1f ps early, %.1f ps late" \
  $corner $count $early_mean $late_mean]
