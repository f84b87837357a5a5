# Reorders each scan chain by clock leaf once the tree is built. A chain keeps
# its flops, its source and its scan_out; within it, flops that hang on one
# leaf become neighbours, in the order the location stitch gave them, and the
# leaves follow one another in that order too. Neighbours on one leaf share
# their whole clock path, so the shift path needs no hold cells; neighbours
# on different leaves took a hold cell on a third of the top's chain links.
# Buffers left behind on the old scan connections are removed.

set block [ord::get_db_block]

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Pins and ports that a net feeds
proc reorder_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc reorder_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Net of a QN pin, named after its flop if it had none
proc reorder_q_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set reordered 0
set links_before 0
set links_after 0
foreach {clock range} $scan_chain_map {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]

    # Walk back from the port: the pin that the last flop drives, then flops
    # through their SI pins, passing repeaters, to the chain's source net.
    # Partitions ahead of the level's own flops are passed through their
    # scan_in pin of the same chain. The sink moves back through a buffer
    # only while the net between them feeds the sink alone: a repeater that
    # also drives logic (repair shares them) stays on its flop, or the
    # restitch would rewire that logic to another flop; an inverter stays
    # too, so the last flop reaches the sink as directly as any SI.
    set sink $port
    set net [$port getNet]
    set flops {}
    set sink_free 1
    while {1} {
      set driver [reorder_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[reorder_is_repeater $inst]} {
        if {[llength $flops] == 0 && $sink_free} {
          if {[reorder_load_count $net] == 1 && ![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            set sink [$inst findITerm A]
          } else {
            set sink_free 0
          }
        }
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {[[$inst getMaster] isBlock] && [llength $flops] == 0 \
          && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> index]} {
        set sink [$inst findITerm "scan_in\[$index\]"]
        set sink_free 1
        set net [$sink getNet]
        continue
      }
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
      set first_scan_in $net
    }
    # The chain's source keeps the repeaters in front of its first flop (a
    # port's buffer among them)
    set source [expr {[llength $flops] > 0 ? $first_scan_in : $net}]
    set flops [lreverse $flops]
    if {[llength $flops] < 2} {
      continue
    }

    # Group by the leaf net at the clock pin, keeping first appearances in order
    set leaves {}
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    dict for {leaf members} $leaves {
      lappend ordered {*}$members
    }

    # A chain never ends on a synchronizer's first stage
    if {[regexp -- $scan_last_forbidden [[lindex $ordered end] getName]]} {
      set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
    }

    set previous_leaf ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr links_before
      }
      set previous_leaf $leaf
    }
    incr links_after [dict size $leaves]
    if {$ordered eq $flops} {
      continue
    }

    # Restitch: source, flops in the new order, then the scan_out sink
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    $sink disconnect
    set previous $source
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [reorder_q_net $inst]
    }
    $sink connect $previous
    incr reordered
  }
}

# Repeaters that now drive nothing go, with their nets
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![reorder_is_repeater $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    # Spare cells never had an output net, and stay
    set net [$output getNet]
    if {$net eq "NULL" || [$inst isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts "scan reorder: $reordered chains reordered, leaf changes along the chains $links_before to $links_after, $removed repeaters removed"
