# Holds a placed level and its flow settings to the floorplan and scan
# targets of the plan. Run in the router on build/BLOCK/2_place.odb:
#   BLOCK=lz4_engine BLOCK_BUILD=build/lz4_engine ... PNR scripts/check_floorplan.tcl
# Prints one line per check and exits 1 if any fails or cannot run.

source flow/common/kit.tcl
set block_name $::env(BLOCK)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BLOCK_BUILD)/2_place.odb"}]
source flow/$block_name/setup.tcl

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

if {[catch {
  read_kit {slow}
  read_db $database
} message]} {
  puts "FAIL load: $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ROUTING LAYERS
# The level's top layer is the sign-off limit's; the flow may not route above it
set limits [open signoff/$block_name.limits.toml]
set limit_layer ""
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set flow_top [lindex [split $signal_layers -] end]
verdict routing_layers [expr {$limit_layer ne "" && $flow_top eq $limit_layer && [lindex [split $clock_layers -] end] eq $limit_layer}] \
  "signal $signal_layers, clock $clock_layers, limit $limit_layer"

# PLACEMENT AND UTILIZATION
set unplaced 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists core_utilization]} {
  # Placement repair adds a few points to the starting 58%
  verdict utilization [expr {abs($utilization - 100.0 * $core_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization [expr {100.0 * $core_utilization}] $utilization_tolerance]
}

# KEEP-OUTS
# No cell but taps and end caps within a macro's halo
set intruders 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# CHANNELS BETWEEN PARTITIONS
# Neighbours in a row stand at most the limit apart
if {[info exists channel_limit]} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set widest 0.0
  set count 0
  dict for {y row} $rows {
    set row [lsort -real -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
      incr count
    }
  }
  verdict channels [expr {$count > 0 && $widest <= $channel_limit}] \
    [format "%d channels, widest %.2f um, limit %.1f um" $count $widest $channel_limit]
}

# MACRO ORIENTATIONS
set wrong {}
foreach {pattern orientation} $macro_orientations {
  set matched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
      incr matched
      if {[$inst getOrient] ne $orientation} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  if {$matched == 0} {
    lappend wrong "no macro matches $pattern"
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "every macro as planned"}]

# PIN SIDES
# Each rule: port pattern, edge, and the share of that edge the pins lie in
set misplaced {}
foreach rule $pin_sides {
  lassign $rule pattern edge from to
  set matched 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr matched
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    switch $edge {
      top    {set on [expr {$y > $die_height - 0.5}]; set along [expr {$x / $die_width}]}
      bottom {set on [expr {$y < 0.5}];                set along [expr {$x / $die_width}]}
      left   {set on [expr {$x < 0.5}];                set along [expr {$y / $die_height}]}
      right  {set on [expr {$x > $die_width - 0.5}];  set along [expr {$y / $die_height}]}
    }
    if {!$on || $along < $from || $along > $to} {
      lappend misplaced [format "%s at (%.1f, %.1f)" [$bterm getName] $x $y]
    }
  }
  if {$matched == 0} {
    lappend misplaced "no port matches $pattern"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? "[llength $misplaced] off their side: [join [lrange $misplaced 0 4] ", "]" : "every port on its side"}]

# SCAN CHAINS
# Each chain traced back from scan_out through QN and SI to its scan_in or to
# a partition's scan_out; every scan flop on exactly one chain, and no chain
# ending on a synchronizer's first stage
set on_chain 0
set chain_report {}
set broken {}
foreach {clock range} $scan_chain_map {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "chain $chain has no scan_out"
      continue
    }
    set net [$port getNet]
    set length 0
    set ended ""
    while {$ended eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        set ended [expr {[llength [$net getBTerms]] > 0 ? "scan_in" : "open"}]
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {$length == 0 && [regexp -- $scan_last_forbidden [$inst getName]]} {
          lappend broken "chain $chain ends on [$inst getName], a synchronizer's first stage"
        }
        incr length
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
          set ended "open"
        }
      } elseif {[[$inst getMaster] isBlock]} {
        set pin [[$driver getMTerm] getName]
        if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
          set ended "driver $master"
          break
        }
        set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        if {$net eq "NULL"} {
          set ended "open"
        }
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set ended "driver $master"
      }
    }
    incr on_chain $length
    lappend chain_report "$chain:$length"
    if {$ended ne "scan_in" || $length == 0} {
      lappend broken "chain $chain ends at $ended after $length flops"
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict scan_chains [expr {[llength $broken] == 0 && $on_chain == $scan_flops && $scan_flops > 0}] \
  "$on_chain of $scan_flops scan flops on chains ([join $chain_report { }])[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
