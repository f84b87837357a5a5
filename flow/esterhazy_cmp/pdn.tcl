# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the engine's grid up to M6, M5 every 2.7 um. M7
# straps cross the engines north to south and land on their M6 pins; M8 and
# M9 carry the current from the bumps.
# The kit gives M7 to M9 0.4 ohm a square, and the deck allows M8 and M9
# straps no wider than 2 um. Six engines of 188 mW draw about 12 uA an um2
# under them. With 1.6 um straps of each rail every 20 um on M8 and M9, a
# mesh node takes 4.8 mA through 5 ohm segments, and the node farthest from
# a bump (every second node both ways) sits a node's current times a
# segment (24 mV) below it, against the top's share of 17.5 mV. Straps of
# 2 um every 6.4 um (31% of each layer a rail) give about a third of that.
# M8 straps every 6.4 um also leave M7 short spans between them.
set strap_m7_pitch 5.4
set strap_m8_width 2.0
set strap_m8_pitch 6.4
set strap_m9_width 2.0
set strap_m9_pitch 6.4
set core_box [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core_box dx]]
set core_height [ord::dbu_to_microns [$core_box dy]]
proc centred_offset {length pitch} {
  set steps [expr {int(($length - 10.0) / ($pitch / 2))}]
  return [format %.3f [expr {($length - $steps * $pitch / 2) / 2}]]
}
set strap_m8_offset [centred_offset $core_height $strap_m8_pitch]
set strap_m9_offset [centred_offset $core_width $strap_m9_pitch]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}] \
  -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}] \
  -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches above M6 keep the via arrays to the deck's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# The engines' M6 supply pins join the M7 straps that cross them. The top's
# own straps below M7 stop 1 um short of an engine: ending on its edge, an M6
# strap broke the spacing to the engine's obstruction.
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE -grid_over_pg_pins -halo 1.0
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# BUMPS
# Each rail's bumps stand on a 40 um square lattice centred on the die, the
# VSS lattice shifted half a pitch both ways, so that a VDD and a VSS bump
# are 28 um apart. A bump's 16 um pad joins every M9 strap of its rail that
# lies under it; sign-off feeds the rail at points 4 um apart along each of
# those straps under the pad. The list goes to the top's sign-off settings.
set bump_pitch 40.0
set bump_pad 16.0
set die_box [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die_box dx]]
set die_height [ord::dbu_to_microns [$die_box dy]]
proc bump_centres {length pitch pad shift} {
  set count [expr {int(($length - $pad) / $pitch) + 1}]
  set first [expr {($length - ($count - 1) * $pitch) / 2 + $shift}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set centre [expr {$first + $index * $pitch}]
    if {$centre - $pad / 2 >= 0 && $centre + $pad / 2 <= $length} {
      lappend centres $centre
    }
  }
  return $centres
}
set sources {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
foreach net {VDD VSS} {
  set shift [expr {$net eq "VDD" ? 0.0 : $bump_pitch / 2}]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  foreach bx [bump_centres $die_width $bump_pitch $bump_pad $shift] {
    foreach by [bump_centres $die_height $bump_pitch $bump_pad $shift] {
      set joined 0
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x0 x1 y0 y1
        if {$x0 < $bx - $bump_pad / 2 || $x1 > $bx + $bump_pad / 2} {
          continue
        }
        set x [expr {($x0 + $x1) / 2}]
        for {set point [expr {-$bump_pad / 2}]} {$point <= $bump_pad / 2} {set point [expr {$point + 4.0}]} {
          if {$by + $point >= $y0 && $by + $point <= $y1} {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$by + $point}]]
            set joined 1
          }
        }
      }
      if {!$joined} {
        error "bump of $net at ($bx, $by) has no M9 strap of its rail under its pad"
      }
      dict incr bump_count $net
    }
  }
}
set channel [open $out/power_sources.toml w]
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
puts "bumps: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points in $out/power_sources.toml"
