# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the engine's grid up to M6, M5 every 2.7 um. M7
# straps cross the engines north to south and land on their M6 pins; M8 and
# M9 carry the current from the bumps, with a strap of each rail every 20 um
# on M9 and a bump on every second one. M8 and M9 are centred on the core so
# that both columns have straps of both rails near.
# On the first placed top, at 80 mW an engine, the worst drop was 17 mV (VDD)
# and 20 mV (VSS), mostly where the engines' M6 pins meet M7; M7 every 5.4 um
# instead of 10.8 gave 15 and 12 mV, within the top's 2.5% (17.5 mV).
set strap_m7_pitch 5.4
set strap_m8_pitch 20.0
set strap_m9_pitch 20.0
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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch $strap_m9_pitch -offset $strap_m9_offset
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
# Bumps stand on every second M9 strap of each rail, in rows 40 um apart
# centred on the die, VSS rows halfway between VDD rows. Each rail's bumps are
# then 40 um apart both ways, and a VDD and a VSS bump are 22 um apart. Sign-off feeds each rail at points on the strap
# under each bump's 16 um pad, 4 um apart; the list goes to the top's
# sign-off settings.
set bump_pitch 40.0
set bump_pad 16.0
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set sources {VDD {} VSS {}}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set index 0
  set row_offset [expr {$net eq "VDD" ? 0.0 : $bump_pitch / 2}]
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x y0 y1
    if {[incr index] % 2 == 0} {
      continue
    }
    for {set row 0} {$row < $bump_rows} {incr row} {
      set y [expr {$bump_y0 + $row_offset + $row * $bump_pitch}]
      if {$y + $bump_pad / 2 > $die_height} {
        continue
      }
      for {set point [expr {-$bump_pad / 2}]} {$point <= $bump_pad / 2} {set point [expr {$point + 4.0}]} {
        if {$y + $point >= $y0 && $y + $point <= $y1} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $point}]]
        }
      }
    }
  }
}
set channel [open $out/power_sources.toml w]
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
puts "bumps: $bump_rows rows, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points in $out/power_sources.toml"
