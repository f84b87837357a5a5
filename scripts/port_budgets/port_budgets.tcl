source flow/common/kit.tcl
set corner $::env(BUDGET_CORNER)
set database $::env(BUDGET_TOP_DB)
set parasitics $::env(BUDGET_TOP_SPEF)
set partition $::env(PARTITIONS)
set result $::env(BUDGET_OUT)/top_$corner.tsv
set_thread_count $::env(THREADS)
file delete -force $result

proc stop {message} {
  puts "FAIL port budgets: $message"
  exit 1
}

# INPUTS
# The top must have been laid out on the views read here, and its parasitics
# must come from the same run as its database.
set views $::env(PARTITION_VIEWS)/$partition
set view_files [list $views/$partition.lef $views/${partition}_$corner.lib]
foreach file [concat [list $database $parasitics] $view_files] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty $file"
  }
}
if {[file mtime $parasitics] < [file mtime $database]} {
  stop "$parasitics is older than $database"
}
set floorplan [file dirname $database]/1_floorplan.odb
if {![file readable $floorplan]} {
  stop "missing $floorplan, which dates the views that the top was laid out on"
}
foreach file $view_files {
  if {[file mtime $file] > [file mtime $floorplan]} {
    stop "$file is newer than the top's floorplan: the top was laid out on other views"
  }
}

# TOP WITH THE ENGINE'S VIEWS
read_kit [list $corner]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/esterhazy_cmp.func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {[llength $instances] == 0} {
  stop "no instance of $partition"
}
foreach instance $instances {
  if {[[get_cells $instance] liberty_cell] eq "NULL"} {
    stop "$instance has no timing view"
  }
}

# Every net on an engine pin must carry extracted parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  stop "parasitic annotation report not understood"
}
set unannotated {}
foreach line [split $annotation \n] {
  dict set unannotated [string trim $line] 1
}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        stop "the net of [get_full_name $pin] has no parasitics"
      }
    }
  }
}

proc has_check {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] in {setup hold}} {
      set found 1
    }
  }
  $edges finish
  return $found
}

# MEASUREMENT
# Setup budgets are judged at the slow corner, hold budgets at the fast one.
# Inputs: the data arrival at the pin. Outputs: the time by which the top
# needs the data at the pin, or after which it may change. Both edges count.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set channel [open $result w]
puts $channel [join {instance pin direction clock_early clock_late value source} \t]
foreach instance $instances {
  set clock_pin [get_pins $instance/clk]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set clock_late [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $clock_early] || abs($clock_late) > 1e6} {
    stop "no clock at $instance/clk"
  }

  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] eq "$instance/clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }

  # A pin without a timed path is written with no value, and marked where the
  # engine's view has no check at it, since no register of the engine reads it
  set arrivals {}
  if {[llength $inputs] > 0} {
    foreach end [find_timing_paths -path_delay $side -to $inputs -group_path_count [expr {4 * [llength $inputs]}] \
                   -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      set arrival [get_property $end arrival]
      if {![dict exists $arrivals $name] ||
          ($side eq "max" && $arrival > [lindex [dict get $arrivals $name] 0]) ||
          ($side eq "min" && $arrival < [lindex [dict get $arrivals $name] 0])} {
        dict set arrivals $name [list $arrival [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  foreach pin $inputs {
    set name [get_full_name $pin]
    lassign [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : {- -}}] value source
    if {$value eq "-" && ![has_check $pin]} {
      set source unchecked
    }
    puts $channel [join [list $instance [get_property $pin lib_pin_name] input $clock_early $clock_late $value $source] \t]
  }

  foreach pin $outputs {
    set rise [get_property $pin required_${side}_rise]
    set fall [get_property $pin required_${side}_fall]
    set value -
    foreach required [list $rise $fall] {
      if {![string is double -strict $required] || abs($required) > 1e6} {
        continue
      }
      if {$value eq "-" || ($side eq "max" && $required < $value) || ($side eq "min" && $required > $value)} {
        set value $required
      }
    }
    puts $channel [join [list $instance [get_property $pin lib_pin_name] output $clock_early $clock_late $value -] \t]
  }
}
close $channel
puts "port budgets, $corner: [llength $instances] instances of $partition measured into $result"
