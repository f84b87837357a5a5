# Clock arrival at register and partition clock pins after the tree, for the
# insertion and skew budgets: slow corner, late arrival, rising edge. The
# level's limits, where set, are printed beside the figures.
proc report_clock_arrivals {report} {
  set register_limit [expr {[info exists ::clock_insertion_limit] ? $::clock_insertion_limit : ""}]
  set pin_limit [expr {[info exists ::clock_trunk_limit] ? $::clock_trunk_limit : ""}]
  set channel [open $report a]
  foreach clock [all_clocks] {
    set registers {}
    set partitions {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
        lappend partitions [list $arrival [get_full_name $pin]]
      } else {
        lappend registers $arrival
      }
    }
    set registers [lsort -real $registers]
    if {[llength $registers] > 0} {
      puts $channel [format "CLOCK %s registers %d arrival %.1f to %.1f ps, limit %s" [get_name $clock] \
        [llength $registers] [lindex $registers 0] [lindex $registers end] $register_limit]
    }
    foreach item [lsort -real -index 0 $partitions] {
      puts $channel [format "CLOCK %s pin %s arrival %.1f ps, limit %s" [get_name $clock] [lindex $item 1] [lindex $item 0] \
        [expr {[string match */clk [lindex $item 1]] ? $pin_limit : $register_limit}]]
    }
  }
  close $channel
}

# The tree builder gives each clock pin of a macro a leaf of its own, also where
# both pins hang on one gate. For the macros that match, the write pin moves to
# the read pin's leaf and its own leaf buffer goes, so both edges come together.
proc join_clock_pins {pattern} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
      lappend macros $inst
    }
  }
  set joined 0
  foreach inst $macros {
    set read_pin [$inst findITerm rclk]
    set write_pin [$inst findITerm wclk]
    set read_net [$read_pin getNet]
    set write_net [$write_pin getNet]
    if {$read_net eq $write_net} {
      continue
    }
    set write_leaf {}
    foreach iterm [$write_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set write_leaf [$iterm getInst]
      } elseif {$iterm ne $write_pin} {
        error "clock: [$write_net getName] at [$inst getName]/wclk has other loads"
      }
    }
    if {$write_leaf eq "" || ![string match BUF* [[$write_leaf getMaster] getName]]} {
      error "clock: [$inst getName]/wclk is not driven by a leaf buffer of its own"
    }
    $write_pin disconnect
    $write_pin connect $read_net
    odb::dbInst_destroy $write_leaf
    odb::dbNet_destroy $write_net
    incr joined
  }
  puts "clock: joined the clock pins of $joined macros"
}
