# Spare gates for a later metal change, tied off and kept from repair.
# They sit around the registers whose names match the anchor pattern.
proc place_spares {anchor_pattern spare_cells tie_cell prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp -- $anchor_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no register matches $anchor_pattern"
  }
  set center_x [expr {round($sum_x / $count)}]
  set center_y [expr {round($sum_y / $count)}]

  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  $tie setLocation $center_x $center_y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }

  set index 0
  foreach {cell number} $spare_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    for {set i 0} {$i < $number} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_$index]
      $inst setLocation $center_x $center_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      incr index
    }
  }
  set_dont_touch [get_cells ${prefix}_*]
  puts "spares: $index cells and a tie at ([ord::dbu_to_microns $center_x], [ord::dbu_to_microns $center_y]) um, by $count registers"
}
