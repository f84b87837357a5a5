# Static drop of the top's grid with each partition's current spread over its
# area: an own estimate where sign-off loads each hardened block at the middle
# of its supply pin shapes (see the README's open items). Runs in OpenROAD.
#
# Environment: IR_LEFS (technology, cells, macros, the partition's LEF with
# its supply pins cut into pieces), IR_LIBS (typical Liberty), IR_DEF (the
# top's final DEF), IR_SDC (the top's own cells take the
# activity of 0.1 at their inputs, with pin loads only), IR_SOURCES (the grid script's source
# points), IR_RC (the platform's RC settings), IR_PARTITION_MW (name mW ...),
# IR_VOLTS, IR_LIMIT_PCT, IR_OUT.
set out $::env(IR_OUT)
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
set_power_activity -input -activity 0.1

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet resistance of each layer from the platform's per-um figures at
# minimum width; cut resistance of each via layer. M8 and M9 have none in the
# platform and take M7's.
set channel [open $::env(IR_RC)]
set rc [read $channel]
close $channel
set sheet {}
foreach {- kind name value} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "ir_spread: no layer $name in the technology"
  }
  if {$kind eq "layer"} {
    set ohms [expr {$value * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
    dict set sheet $name $ohms
  } else {
    set ohms [expr {$value * 1000.0}]
  }
  $layer setResistance $ohms
}
foreach name {M8 M9} {
  if {![dict exists $sheet M7]} {
    error "ir_spread: no M7 resistance in $::env(IR_RC)"
  }
  [$tech findLayer $name] setResistance [dict get $sheet M7]
}
if {[dict size $sheet] < 7} {
  error "ir_spread: only [dict size $sheet] layer resistances in $::env(IR_RC)"
}

# Partitions at their own sign-off power
foreach {master mw} $::env(IR_PARTITION_MW) {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      psm::set_inst_power $inst [sta::cmd_scene] [expr {$mw / 1000.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "ir_spread: no instance of $master"
  }
  puts "ir_spread: $count instances of $master at $mw mW"
}

# Source points of each rail: each becomes a small pin box on the rail's M9
set channel [open $::env(IR_SOURCES)]
set text [read $channel]
close $channel
set results {}
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\s*\n" $text - list]} {
    error "ir_spread: no sources of $net in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list]
  if {[llength $points] == 0} {
    error "ir_spread: no source points of $net"
  }
  set dbnet [$block findNet $net]
  foreach port [$dbnet getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$dbnet getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $dbnet ${net}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  set half 50
  foreach {- layer x y} $points {
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_spread: [expr {[llength $points] / 4}] source points on $net"
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(IR_VOLTS) : 0}]
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
}
puts "ir_spread: done"
