# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the engine's grid up to M6, M5 every 2.7 um. M7 straps every 10.8 um
# cross the engines north to south and land on their M6 pins; M8 and M9 carry
# the current from the bumps, which stand on the M9 straps 40 um apart per rail.
set strap_m7_pitch 10.8
set strap_m8_pitch 20.0
set strap_m9_pitch 40.0
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch $strap_m8_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch $strap_m9_pitch -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches above M6 keep the via arrays to the deck's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# The engines' M6 supply pins join the M7 straps that cross them
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# BUMPS
# A bump stands on every M9 strap each 40 um, VSS bumps half a pitch above the
# VDD ones. Sign-off feeds each rail at points on the strap under each bump's
# 16 um pad, 4 um apart; the list goes to the top's sign-off settings.
set bump_pitch 40.0
set bump_pad 16.0
set sources {VDD {} VSS {}}
set core_box [[ord::get_db_block] getCoreArea]
foreach net {VDD VSS} {
  set offset [expr {$net eq "VDD" ? 0.0 : $bump_pitch / 2}]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      for {set y [expr {$y0 + $bump_pitch / 2 + $offset}]} {$y + $bump_pad / 2 <= $y1} {set y [expr {$y + $bump_pitch}]} {
        for {set point [expr {-$bump_pad / 2}]} {$point <= $bump_pad / 2} {set point [expr {$point + 4.0}]} {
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
puts "bumps: [expr {[llength [dict get $sources VDD]] / 5}] VDD and [expr {[llength [dict get $sources VSS]] / 5}] VSS, sources in $out/power_sources.toml"
