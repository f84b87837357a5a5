# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top feeds the engine through its M6 straps, which are the block's pins.
# The engine has 0.5% of drop (3.5 mV at the typical supply). Most of it is
# in the M1 and M2 rails and their vias up to M5: on the placed engine, at a
# uniform activity of 0.2, halving the M5 pitch from 5.4 um halved the worst
# drop while halving the M6 pitch gained 2 mV; on the routed engine of E7
# (about 95 mW) M5 straps of 0.12 um every 2.7 um read 4.1 mV and straps of
# 0.216 um, with two columns of cuts down to the rails, 3.1 mV. Every 8.36 um
# macro gets at least two VDD and two VSS straps across its M4 supply pins.
set strap_m5_pitch 2.7
set strap_m5_width 0.216
set strap_m6_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The core's M5 straps run over the register files; they join the macros'
# M4 supply pins here.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0.5
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1

pdngen

# M4 PADS OVER THE MACROS
# A via's M4 takes the height of the register file's 96 nm supply pin. The
# kit's rules allow no M4 as tall as an even multiple of the 24 nm minimum
# width, and the macro has no drawn layout to merge with. With one row of
# cuts, each such via is redrawn with its M4 one minimum width tall, inside
# the pin, as the core grid's own M4-M5 vias are.
# Where an M5 strap runs over a macro's pin edge, its via's M4 also reached
# that edge, 24 nm from the router's wires into the signal pins there
# (M4.S.2 asks 40): such an M4 now ends 17 nm past the cuts (the rule for V4
# asks 11), 40 nm from the pin edge.
set m4_cut_enclosure 17
set block [ord::get_db_block]
set m4_min_width [[[$block getTech] findLayer M4] getWidth]
set replaced {}
set redrawn 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {![dict exists $replaced [$via getName]]} {
        set new NULL
        foreach shape [$via getBoxes] {
          set height [expr {[$shape yMax] - [$shape yMin]}]
          if {[[$shape getTechLayer] getName] eq "M4" && $height % (2 * $m4_min_width) == 0} {
            set new [odb::dbVia_create $block "[$via getName]_m4"]
            set cut_x0 {}
            set cut_x1 {}
            foreach copy [$via getBoxes] {
              if {[[$copy getTechLayer] getName] eq "V4"} {
                lappend cut_x0 [$copy xMin]
                lappend cut_x1 [$copy xMax]
              }
            }
            foreach copy [$via getBoxes] {
              set x0 [$copy xMin]
              set x1 [$copy xMax]
              set y0 [$copy yMin]
              set y1 [$copy yMax]
              if {[[$copy getTechLayer] getName] eq "M4"} {
                set centre [expr {($y0 + $y1) / 2}]
                set y0 [expr {$centre - $m4_min_width / 2}]
                set y1 [expr {$centre + $m4_min_width / 2}]
                set x0 [expr {max($x0, [tcl::mathfunc::min {*}$cut_x0] - $m4_cut_enclosure)}]
                set x1 [expr {min($x1, [tcl::mathfunc::max {*}$cut_x1] + $m4_cut_enclosure)}]
              }
              odb::dbBox_create $new [$copy getTechLayer] $x0 $y0 $x1 $y1
            }
            break
          }
        }
        dict set replaced [$via getName] $new
      }
      set new [dict get $replaced [$via getName]]
      if {$new ne "NULL"} {
        lappend boxes [list $box $new]
      }
    }
    foreach pair $boxes {
      lassign $pair box new
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $new $x $y $type
      incr redrawn
    }
  }
}
puts "pdn: $redrawn vias over the macros redrawn with M4 [expr {$m4_min_width}] nm tall"
