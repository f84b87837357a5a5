# Stitches the scan flops into chains by location, after the first global
# placement. scan_chain_map gives each clock domain its chain indexes, for
# example {clk {0 15} hclk {16 16}}. A chain that already runs through
# partitions gets the level's flops in front of them (scan_segment start) or
# behind them; any other runs from its scan_in port to its scan_out port.
# SDFH has only QN, so every flop inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_net_of {iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Clock port behind a register's clock pin, through gates, buffers and inverters
proc scan_clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next ""
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Output of a net's driver, or "" for an undriven net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back from a scan_out port through buffers and inverters (port
# buffers of synthesis or repair). Returns the pin to reconnect (the port or
# the first buffer's input) and the net it hangs on now.
proc scan_out_source {port} {
  set load $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return [list $load $net]
}

proc scan_is_constant {net} {
  if {$net eq "NULL"} {
    return 1
  }
  if {[$net getSigType] in {GROUND POWER}} {
    return 1
  }
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return 1
  }
  return [string match TIE* [[[$driver getInst] getMaster] getName]]
}

# The partition's scan_in pin that a scan_in port feeds, through buffers, and
# the net it hangs on; nothing where the port feeds no partition
proc scan_in_partition {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        return [list $iterm $net]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return [list "" ""]
}

proc scan_box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a chain's source pin stands: a port, or a partition's scan_out pin
proc scan_net_location {net} {
  foreach bterm [$net getBTerms] {
    return [scan_box_center [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [scan_box_center [$iterm getBBox]]
    }
  }
  return {0 0}
}

proc scan_distance {point inst} {
  lassign $point x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

# Flops of each clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port $inst]
  if {$port eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $port $inst
}

# Position along a Hilbert curve of 2^order cells a side
proc hilbert_index {order x y} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set die_min_x [$die xMin]
set die_span [expr {max([$die dx], [$die dy])}]
set curve_order 10
set curve_cell [expr {double($die_span) / (1 << $curve_order) + 1}]

set chain_lengths {}
foreach {clock range} $scan_chain_map {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  if {![dict exists $domains $clock]} {
    error "scan stitch: no scan flops on clock $clock"
  }
  set flops [dict get $domains $clock]

  # Order along a Hilbert curve over the die, so that a chain's neighbours
  # stand close and each chain takes a compact part of the die. Bands swept
  # west to east made hops of a whole die width across the engines.
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set cell_x [expr {int(($x - $die_min_x) / $curve_cell)}]
    set cell_y [expr {int(($y - [$die yMin]) / $curve_cell)}]
    lappend keyed [list [hilbert_index $curve_order $cell_x $cell_y] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }

  set total [llength $ordered]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set index [expr {$chain - $first}]
    set from [expr {($total * $index) / $count}]
    set to [expr {($total * ($index + 1)) / $count - 1}]
    set segment [lrange $ordered $from $to]

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$out_port eq "NULL" || $in_port eq "NULL"} {
      error "scan stitch: no scan_in or scan_out port for chain $chain"
    }
    # Where a partition's chain starts from the scan_in port, the level's own
    # flops may go in front of it (scan_segment start); else they go between
    # the last partition's scan_out, or the scan_in port, and the scan_out port.
    set sink ""
    if {$scan_segment eq "start"} {
      lassign [scan_in_partition [scan_net_of $in_port "scan_in_net_$chain"]] sink upstream
    }
    if {$sink eq ""} {
      lassign [scan_out_source $out_port] sink source
      if {[scan_is_constant $source]} {
        set upstream [scan_net_of $in_port "scan_in_net_$chain"]
      } else {
        set upstream $source
      }
      if {$source ne "NULL"} {
        $sink disconnect
        set tie [scan_driver $source]
        if {$tie ne "" && [scan_is_constant $source] && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
          odb::dbInst_destroy [$tie getInst]
          odb::dbNet_destroy $source
        }
      }
      set finish [scan_box_center [$out_port getBBox]]
    } else {
      $sink disconnect
      set finish [scan_box_center [$sink getBBox]]
    }

    # Each chain runs from the end of its segment nearer its source to the
    # end nearer its scan_out port, since both ports carry at-speed budgets
    set start [scan_net_location $upstream]
    set forward [expr {[scan_distance $start [lindex $segment 0]] + [scan_distance $finish [lindex $segment end]]}]
    set backward [expr {[scan_distance $start [lindex $segment end]] + [scan_distance $finish [lindex $segment 0]]}]
    if {$backward < $forward} {
      set segment [lreverse $segment]
    }

    # A chain never ends on a synchronizer's first stage
    if {[regexp -- $scan_last_forbidden [[lindex $segment end] getName]] && [llength $segment] > 1} {
      set segment [concat [lrange $segment 0 end-2] [list [lindex $segment end] [lindex $segment end-1]]]
    }

    set previous $upstream
    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set previous [scan_net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }
    $sink connect $previous
    lappend chain_lengths $chain [llength $segment]
  }
}

puts "scan stitch: chain lengths $chain_lengths"
