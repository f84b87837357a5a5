# Macro lookup and placement helpers

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Every hard macro of the block, by instance name
proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# The macro whose name matches every pattern with the index given
# (each pattern has one group that captures an index)
proc find_macro {patterns indexes} {
  set found {}
  foreach inst [block_macros] {
    set name [$inst getName]
    set match 1
    foreach pattern $patterns index $indexes {
      if {![regexp -- $pattern $name -> value] || $value != $index} {
        set match 0
        break
      }
    }
    if {$match} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $patterns at $indexes"
  }
  return [lindex $found 0]
}

# Smallest x at or right of x0 that puts the lower x of the macro's pins,
# mirrored or not, 20 nm right of an M5 track. The router then reaches the
# M4 pins from the channel side; with a track over a pin its via enclosure
# touched the macro's M4 supply pins (spacing faults and shorts).
proc pin_edge_on_track {x0 mirrored width} {
  set pitch 0.048
  set offset [expr {0.012 + 0.020}]
  set pin_low [expr {$mirrored ? $width - 0.024 : 0.0}]
  set steps [expr {ceil(($x0 + $pin_low - $offset) / $pitch - 1e-9)}]
  return [format %.3f [expr {$steps * $pitch + $offset - $pin_low}]]
}

# A facing pair: the left macro mirrored (pins on its east edge), the right one
# upright (pins on its west edge), both pin edges on one channel between them
proc place_pair {left right x y channel} {
  set width [ord::dbu_to_microns [[$left getMaster] getWidth]]
  set left_x [pin_edge_on_track $x 1 $width]
  set right_x [pin_edge_on_track [expr {$left_x + $width + $channel}] 0 $width]
  place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
}
