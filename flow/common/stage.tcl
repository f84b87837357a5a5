# Loading a saved stage and reporting it

# The functional constraints with scan_en left free, so that the shift paths
# from QN to SI get their hold repair in the same run. Their setup belongs to
# the 10 ns shift mode, which sign-off times; at the functional period it
# would only buy buffers on the long hops of the chains.
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set shift_pins [get_pins -quiet */SI]
  if {[llength $shift_pins] > 0} {
    set_false_path -setup -to $shift_pins
  }
}

proc load_stage {odb {tree_built 0}} {
  read_kit
  read_db $odb
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_kit_rc
}

# Slack at both corners, area and the threshold mix, to the log and to reports/NAME.rpt
proc report_stage {name} {
  global out
  file mkdir $out/reports
  set report $out/reports/$name.rpt
  set block [ord::get_db_block]

  set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]

  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {[string match *TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$master isBlock]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set figures [format "FIGURES %s setup_wns_ps=%.1f setup_tns_ps=%.0f hold_wns_ps=%.1f utilization_pct=%.1f cells=%d slvt_pct=%.1f" \
    $name $setup_wns $setup_tns $hold_wns $utilization $cells [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $figures

  set channel [open $report w]
  puts $channel $figures
  close $channel
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Hold buffers between the given input ports and their registers move to the
# LVT cell of the same footprint, one at a time from the register back, until
# the worst register reads target_ps of setup slack. A swap that takes any of
# those registers below floor_ps of hold slack is taken back. The wires stay.
proc trim_input_paths {ports target_ps floor_ps} {
  set swaps 0
  set paths 0
  foreach port $ports {
    set buffers {}
    set ends {}
    set nets [list [get_nets -of_objects $port]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^BUF} [get_property $cell ref_name]]} {
          lappend buffers $cell
          foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            lappend nets [get_nets -of_objects $out]
          }
        } else {
          lappend ends $pin
        }
      }
    }
    if {[llength $ends] == 0 || [worst_pin_slack $ends slack_max] >= $target_ps} {
      continue
    }
    incr paths
    foreach cell [lreverse $buffers] {
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF\w+_ASAP7_75t)_R$} $master -> stem]} {
        continue
      }
      replace_cell $cell ${stem}_L
      if {[worst_pin_slack $ends slack_min] < $floor_ps} {
        replace_cell $cell $master
        break
      }
      incr swaps
      if {[worst_pin_slack $ends slack_max] >= $target_ps} {
        break
      }
    }
  }
  puts "input trim: $swaps hold buffers to LVT on $paths input paths below $target_ps ps"
}

proc worst_pin_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
