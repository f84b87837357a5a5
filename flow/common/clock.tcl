# Macro clock pins leave the tree while it is built, so the tree builder does
# not balance the register files against the registers on a tree of their own.

# Clock pins of the hard macros, with their nets, taken off their nets
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [block_macros] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# Nets of a built tree below a root that drive register clock pins, through
# buffers and inverters only (a gated branch is not a leaf of the root)
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each macro's clock pins join the nearest register leaf of the net they came from
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set leaves_of {}
  foreach item $detached {
    lassign $item iterm root_name
    if {![dict exists $leaves_of $root_name]} {
      dict set leaves_of $root_name [register_leaf_nets [$block findNet $root_name]]
    }
    set leaves [dict get $leaves_of $root_name]
    if {[llength $leaves] == 0} {
      error "clock: no register leaf below $root_name"
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      set location [net_driver_location $leaf]
      if {$location eq ""} {
        continue
      }
      lassign $location leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  puts "clock: [llength $detached] macro clock pins attached to register leaves"
}
