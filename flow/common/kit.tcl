# ASAP7 libraries, layers and corners shared by every stage

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM

set kit_lefs [list \
  $kit_dir/lef/asap7_tech_1x_201209.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit_dir/lef/fakeregfile_128x64.lef]

# Corner name, Liberty process tag
set kit_corners {slow SS fast FF typical TT}
set kit_vts {R L SL}

# The register file has a typical view only, so it is read at every corner
# and carries the SDC's derate for that.
proc corner_libraries {tag} {
  global lib_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
  }
  lappend files $lib_dir/fakeregfile_128x64.lib
  return $files
}

# Reads the kit for the corners named (slow and fast for repair, one alone
# for a view), with the abstracts of the hardened partitions in PARTITIONS
proc read_kit {{corners {slow fast}}} {
  global kit_lefs kit_corners kit_dir
  set partitions {}
  if {[info exists ::env(PARTITIONS)]} {
    set partitions $::env(PARTITIONS)
  }
  set views build
  if {[info exists ::env(PARTITION_VIEWS)]} {
    set views $::env(PARTITION_VIEWS)
  }
  foreach lef $kit_lefs {
    read_lef $lef
  }
  foreach partition $partitions {
    read_lef $views/$partition/$partition.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $kit_corners $corner]
    foreach lib [corner_libraries $tag] {
      read_liberty -corner $corner $lib
    }
    foreach partition $partitions {
      read_liberty -corner $corner $views/$partition/${partition}_$corner.lib
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHLx* DLLx*}
}

# Layer resistance and capacitance for estimates, with the clock on M5
proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  # M8 and M9 have no values in the kit's estimate file; these follow the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}
