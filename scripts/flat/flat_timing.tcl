source flow/common/kit.tcl
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT_PS)
set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)

set run ${mode}_$corner
file mkdir $out
set report [open $out/$run.rpt w]
set result [open $out/$run.result w]
set failures 0

proc note {text} {
  puts $text
  puts $::report $text
}

# A line of the result: the figure, its limit and the verdict
proc figure {name value limit passed} {
  global result failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts $result [list $name $value $limit $verdict]
  note "$verdict $name: $value (limit $limit)"
}

proc stop {message} {
  global result
  note "FAIL $message"
  puts $result [list error $message {} FAIL]
  close $result
  close $::report
  exit 1
}

# Runs a read command and fails on any warning or error it prints
proc read_clean {what command} {
  if {[catch {with_output_to_variable text $command} message]} {
    if {[info exists text] && [regexp -line {^\[ERROR[^\n]*} $text line]} {
      set message $line
    }
    stop "$what: $message"
  }
  set complaints [regexp -all -line {^\[(WARNING|ERROR)} $text]
  if {$complaints > 0} {
    puts $text
    stop "$what: $complaints warnings or errors, the first: [lindex [regexp -inline -line {^\[(?:WARNING|ERROR).*$} $text] 0]"
  }
}

proc ps {value} {
  return [format %.1f $value]
}

# INPUTS
set corner_tag [dict get $kit_corners $corner]
set netlists [list $inputs/$partition/5_final.v $inputs/$top/5_final.v]
set spefs [list $inputs/$partition/5_final.spef $inputs/$top/5_final.spef]
foreach file [concat $netlists $spefs] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
note "flat timing of $top, mode $mode, corner $corner ($corner_tag)"

foreach lib [corner_libraries $corner_tag] {
  read_clean "Liberty $lib" [list read_liberty $lib]
}
foreach netlist $netlists {
  read_clean "netlist $netlist" [list read_verilog $netlist]
}

# LINK
# Fillers, decaps and taps have no timing view and become empty boxes. Any
# other cell without one, or a box that carries a pin, is a link failure.
if {[catch {link_design $top} message]} {
  stop "link of $top: $message"
}
set leaf_cells 0
set physical_cells 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[$cell liberty_cell] ne "NULL"} {
    incr leaf_cells
  } elseif {[llength [get_pins -quiet -of_objects $cell]] == 0} {
    incr physical_cells
  } else {
    lappend unlinked [get_full_name $cell]
  }
}
set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
note "linked $leaf_cells cells with timing views, $physical_cells physical cells without pins, [llength $instances] instances of $partition: $instances"
figure unlinked_cells [llength $unlinked] 0 [expr {[llength $unlinked] == 0}]
if {[llength $unlinked] > 0} {
  note "unlinked: [lrange $unlinked 0 9]"
}
if {[llength $instances] == 0} {
  stop "no instance of $partition in $top"
}
foreach instance $instances {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    stop "$instance is not linked to the netlist of $partition"
  }
}

# PARASITICS
read_clean "SPEF of $top" [list read_spef [lindex $spefs 1]]
foreach instance $instances {
  read_clean "SPEF of $instance" [list read_spef -path $instance [lindex $spefs 0]]
}

# A driver with no load has no wire to extract; those are counted apart
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  stop "parasitic annotation report not understood: [string range $annotation 0 200]"
}
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)\nFound} $annotation] 1]
set dangling 0
set loaded {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "unannotated driver $name not found in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr dangling
  } else {
    lappend loaded $name
  }
}
if {$dangling + [llength $loaded] != $unannotated_count} {
  stop "parasitic annotation lists [expr {$dangling + [llength $loaded]}] drivers for a count of $unannotated_count"
}
note "unannotated drivers: $unannotated_count, of which $dangling drive no load; partially annotated: $partial_count"
figure unannotated_nets [llength $loaded] $unannotated_limit [expr {[llength $loaded] <= $unannotated_limit}]
figure partially_annotated_nets $partial_count $unannotated_limit [expr {$partial_count <= $unannotated_limit}]
if {[llength $loaded] > 0} {
  note "unannotated with loads: [lrange $loaded 0 9]"
}

# CONSTRAINTS
# The clocks propagate through the built trees of both levels.
set ::clock_tree_built 1
read_clean "constraints of $mode" [list read_sdc constraints/$top.$mode.sdc]

# The top's scan hop exception names the scan data pins of its own flops. Each
# engine's constraints set the same exception on its flops, so flat timing
# takes it over for every instance.
if {$mode eq "func"} {
  foreach instance $instances {
    set scan_data_pins [get_pins -quiet $instance/*/SI]
    if {[llength $scan_data_pins] > 0} {
      set_false_path -setup -to $scan_data_pins
    }
  }
}
foreach clock [all_clocks] {
  note "clock [get_name $clock] period [ps [get_property $clock period]] ps, propagated [get_property $clock is_propagated]"
}

# SLACK
# Setup is judged at the slow corner, hold at the fast one.
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
if {$worst > 1.0} {
  stop "no constrained $check path"
}
figure ${check}_wns_ps [ps [expr {1e12 * $worst}]] 0 [expr {$worst >= 0}]
note "$check TNS [ps [expr {1e12 * $total}]] ps"
foreach clock [all_clocks] {
  set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap end $ends { get_property $end slack }]
  if {[llength $slacks] > 0} {
    note "$check worst slack to [get_name $clock]: [ps [tcl::mathfunc::min {*}$slacks]] ps"
  }
}
puts $report "\n$check paths, worst five of each group"
close $report
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out/$run.rpt
set report [open $out/$run.rpt a]

# ENGINE BOUNDARY
# Paths into an engine pass one of its inputs, paths out of it one of its outputs.
set inbound_all {}
set outbound_all {}
foreach instance $instances {
  set inbound {}
  set outbound {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inbound $pin
    } else {
      lappend outbound $pin
    }
  }
  lappend inbound_all {*}$inbound
  lappend outbound_all {*}$outbound
  foreach direction {into out_of} pins [list $inbound $outbound] {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      stop "no $check path $direction $instance"
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    dict set boundary $direction $instance $slack
    note "$check worst slack $direction $instance: [ps $slack] ps"
  }
}
foreach direction {into out_of} {
  set slacks [dict get $boundary $direction]
  set worst_instance [lindex [lsort -real -stride 2 -index 1 $slacks] 0]
  set worst_slack [dict get $slacks $worst_instance]
  figure ${check}_wns_${direction}_engines_ps "[ps $worst_slack] ($worst_instance)" 0 [expr {$worst_slack >= 0}]
}
foreach direction {into out_of} pins [list $inbound_all $outbound_all] {
  puts $report "\n$check paths [string map {_ " "} $direction] the engines, worst five of each group"
  close $report
  report_checks -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 >> $out/$run.rpt
  set report [open $out/$run.rpt a]
}

# CLOCK INSERTION
# Late arrival of the active edge at every flop and macro clock pin, across
# both levels, from the clock port; clock gates are no sinks. A macro's write
# clock launches nothing, so it is taken from the macro's pins.
set sinks [open $out/$run.sinks w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set waveform [$clock waveform]
  set found {}
  foreach edge {rise fall} index {0 1} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
        dict set found [get_full_name $pin] [list $pin $edge [sta::time_sta_ui [lindex $waveform $index]]]
      }
    }
  }
  foreach macro [get_cells -hierarchical -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin direction] eq "input" && $name in [lmap item [get_property $pin clocks] { get_name $item }]} {
        if {![dict exists $found [get_full_name $pin]]} {
          dict set found [get_full_name $pin] [list $pin rise [sta::time_sta_ui [lindex $waveform 0]]]
        }
      }
    }
  }
  set arrivals {}
  dict for {label item} $found {
    lassign $item pin edge edge_time
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      stop "no $name arrival at $label"
    }
    set latency [expr {$arrival - $edge_time}]
    lappend arrivals [list $latency $label]
    puts $sinks [format "%s\t%s\t%.1f" $name $label $latency]
  }
  if {[llength $arrivals] == 0} {
    stop "clock $name reaches no flop or macro"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  note "clock $name: [llength $arrivals] sinks, arrival [ps $earliest] ps at $earliest_pin to [ps $latest] ps at $latest_pin"
  foreach group [concat [list $top] $instances] {
    set times {}
    set macro_times {}
    foreach item $arrivals {
      lassign $item latency pin
      set inside [lsearch -exact $instances [lindex [split $pin /] 0]]
      if {($group eq $top && $inside < 0) || ($group ne $top && [string match $group/* $pin])} {
        lappend times $latency
        if {[get_property [get_cells -of_objects [get_pins $pin]] is_memory]} {
          lappend macro_times $latency
        }
      }
    }
    if {[llength $times] > 0} {
      set line "clock $name sinks of $group: [llength $times], [ps [tcl::mathfunc::min {*}$times]] to [ps [tcl::mathfunc::max {*}$times]] ps"
      if {[llength $macro_times] > 0} {
        append line "; macro clock pins [llength $macro_times], [ps [tcl::mathfunc::min {*}$macro_times]] to [ps [tcl::mathfunc::max {*}$macro_times]] ps"
      }
      note $line
    }
  }
  figure ${name}_insertion_ps [ps $latest] $insertion_limit [expr {$latest <= $insertion_limit}]
  figure ${name}_skew_ps [ps [expr {$latest - $earliest}]] $skew_limit [expr {$latest - $earliest <= $skew_limit}]
}
close $sinks

# Register clock pins that no clock reaches are untimed
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate] && [llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
figure unclocked_sinks $unclocked 0 [expr {$unclocked == 0}]

puts $result [list complete $failures {} [expr {$failures == 0 ? "PASS" : "FAIL"}]]
close $result
note "FLAT $run [expr {$failures == 0 ? "PASS" : "FAIL"}] ($failures failed)"
close $report
exit [expr {$failures == 0 ? 0 : 1}]
