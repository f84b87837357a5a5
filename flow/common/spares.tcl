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

# Small groups of spare gates on a square grid over the core, each with its own
# tie cell, so that a metal change anywhere has a gate within reach. A grid point
# that falls on a macro or partition (with a margin) gets no group. The groups
# are legalized with the rest of the cells.
proc place_spare_grid {pitch_um spare_cells tie_cell prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pitch [ord::microns_to_dbu $pitch_um]
  set margin [ord::microns_to_dbu 2.0]
  set core [$block getCoreArea]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set tie_master [$db findMaster $tie_cell]
  set groups 0
  set skipped 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set blocked 0
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        incr skipped
        continue
      }
      set name ${prefix}_g${groups}
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_tie_low]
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
          set inst [odb::dbInst_create $block $master ${name}_$index]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          incr index
        }
      }
      incr groups
    }
  }
  if {$groups == 0} {
    error "spares: no grid point of $pitch_um um is free of macros"
  }
  set_dont_touch [get_cells ${prefix}_g*]
  puts "spares: $groups groups at a pitch of $pitch_um um, $skipped grid points on macros"
}
