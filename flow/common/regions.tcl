# Placement regions by module. Only registers keep their module's name after
# synthesis, so every other cell takes the region of the register nearest to
# it in the netlist (a breadth-first walk over nets of limited fanout). The
# router closes a region to all cells outside it, so every cell needs one.

proc cell_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Region of every standard cell, by name: module_regions maps a register's
# name (without its bit index) or its module's instance name to its region;
# other registers go to default_region.
# port_regions maps port patterns to the region beside their pins.
proc label_cells {module_regions default_region {port_regions {}}} {
  set block [ord::get_db_block]
  set labels [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set register ""
    set module ""
    regexp {^[^$\[]+} [$inst getName] register
    regexp {^[A-Za-z0-9_]+} [$inst getName] module
    if {[dict exists $module_regions $register]} {
      set region [dict get $module_regions $register]
    } elseif {[dict exists $module_regions $module]} {
      set region [dict get $module_regions $module]
    } else {
      set region $default_region
    }
    dict set labels [$inst getName] $region
    lappend queue $inst
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set region [dict get $labels [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set master [$neighbour getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $labels [$neighbour getName]]} {
          continue
        }
        dict set labels [$neighbour getName] $region
        lappend queue $neighbour
      }
    }
  }
  # The walk stops at nets of more than 32 pins and gives a cell shared by two
  # modules to whichever reached it first: the output slice's ready buffers,
  # driving 1,200 enables, had gone to the default region in mid-spine.
  # Rounds of voting settle such cells: each net a cell touches gives one
  # vote, shared by the regions of its other cells, so a wide net such as a
  # reset counts no more than a cell's own. A vote moves one gate a round.
  set vote_rounds 6
  for {set round 0} {$round < $vote_rounds} {incr round} {
    set shares [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set counts [dict create]
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $labels $name]} {
          dict incr counts [dict get $labels $name]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach {pattern region} $port_regions {
          if {[string match $pattern [$bterm getName]]} {
            dict incr counts $region
            break
          }
        }
      }
      dict set shares [$net getName] $counts
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set own [expr {[dict exists $labels $name] ? [dict get $labels $name] : ""}]
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $shares [$net getName]]} {
          continue
        }
        set counts [dict get $shares [$net getName]]
        set total 0
        dict for {region count} $counts {
          incr total $count
        }
        incr total -1
        if {$total <= 0} {
          continue
        }
        dict for {region count} $counts {
          if {$region eq $own} {
            incr count -1
          }
          if {$count > 0} {
            dict set votes $region [expr {([dict exists $votes $region] ? [dict get $votes $region] : 0.0) + double($count) / $total}]
          }
        }
      }
      set best $own
      set most 0.0
      dict for {region weight} $votes {
        if {$weight > $most} {
          set best $region
          set most $weight
        }
      }
      if {$best ne ""} {
        dict set labels $name $best
      }
    }
  }

  # A gate that drives a net of more than 32 pins is reached by the walk only from
  # its input side, and the votes weigh its wide output net no more than its input:
  # the root of the output slice's select tree (an inverter and the six inverters
  # under it, 127 to 234 muxes each, all in the east column) stayed in mid-spine,
  # and m_axis_tready to the slice's data missed setup by 205 ps at placement.
  # Such a driver joins the region of at least 90% of its labelled loads, and
  # then each driver whose every load has so moved follows, up its tree.
  set moved [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set moves [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock] || [$master isSequential] || ![dict exists $labels $name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set loads [dict create]
        set total 0
        set all_moved 1
        foreach other [$net getITerms] {
          if {![$other isInputSignal]} {
            continue
          }
          set load_name [[$other getInst] getName]
          if {![dict exists $labels $load_name]} {
            continue
          }
          dict incr loads [dict get $labels $load_name]
          incr total
          if {![dict exists $moved $load_name]} {
            set all_moved 0
          }
        }
        # a port counts as a load in the region beside its pins
        foreach bterm [$net getBTerms] {
          foreach {pattern region} $port_regions {
            if {[string match $pattern [$bterm getName]]} {
              dict incr loads $region
              incr total
              set all_moved 0
              break
            }
          }
        }
        if {$total == 0} {
          continue
        }
        set wide [expr {[llength [$net getITerms]] > 32}]
        dict for {region count} $loads {
          if {$region ne [dict get $labels $name]
              && (($wide && $count >= 0.9 * $total) || $count == $total)} {
            dict set moves $name $region
          }
        }
      }
    }
    if {[dict size $moves] == 0} {
      break
    }
    dict for {name region} $moves {
      dict set labels $name $region
      dict set moved $name 1
    }
    puts "REGIONS drivers that follow their loads, round $round: [dict size $moves]"
  }

  # Cells that reach no register (ties, port-only logic) join the default region
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $labels [$inst getName]]} {
      dict set labels [$inst getName] $default_region
    }
  }
  return $labels
}

# Cell area of each region; flops are counted as the scan twins they become
proc region_areas {labels} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set areas [dict create]
  dict for {name region} $labels {
    set master [[$block findInst $name] getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    dict set areas $region [expr {([dict exists $areas $region] ? [dict get $areas $region] : 0.0) + [cell_area $master]}]
  }
  return $areas
}

proc make_region {name x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  puts [format "region %s: (%.1f %.1f) (%.1f %.1f)" $name $x0 $y0 $x1 $y1]
}

# Members by name, so that cells rebuilt under their own name (the scan swap) keep their region
proc add_region_members {labels} {
  set block [ord::get_db_block]
  set count 0
  dict for {name region_name} $labels {
    set inst [$block findInst $name]
    set region [$block findRegion $region_name]
    if {$inst ne "NULL" && $region ne "NULL"} {
      $region addInst $inst
      incr count
    }
  }
  puts "regions: $count cells placed in module regions"
}

# After global placement the regions go, so that repair and clock-tree cells
# may stand anywhere; legalization keeps cells near their global places.
proc drop_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}
