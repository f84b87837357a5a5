# Netlist of a final layout for the scan shift simulation
#   openroad -no_init -exit scripts/scanshift/write_netlist.tcl
# with DEF, NETLIST and, for the top, BLOCK_LEFS in the environment.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef [list \
    $kit_dir/lef/asap7_tech_1x_201209.lef \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $kit_dir/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]

# A net may keep a port's name after stitching has moved the port to another
# net. Verilog would join the two, so such a net is renamed.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set new_name "net_[regsub -all {[^A-Za-z0-9_]} $name _]"
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "renamed $renamed nets that carried a port's name"

# Fill, decap and tap cells have no signal pin and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist written without [llength $physical] cells that have no signal pin"
