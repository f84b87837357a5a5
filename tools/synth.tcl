set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set boxes {}
set box_libs {}
set sources {}
set words [lrange $argv 2 end]
for {set i 0} {$i < [llength $words]} {incr i} {
  set word [lindex $words $i]
  switch -- $word {
    -blackbox { lappend boxes [lindex $words [incr i]] }
    -lib { lappend box_libs [lindex $words [incr i]] }
    default { lappend sources $word }
  }
}
if {$level eq "" || $out_dir eq "" || ![llength $sources]} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUTDIR \[-blackbox MODULE\].. \[-lib FILE\].. RTL.."
}
file mkdir $out_dir

set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# LIBRARIES
# SS corner. RVT comes first, so it sets the units and gives the flops, tie cells
# and clock cells; SLVT adds faster logic; the register file comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  if {$vt eq "RVT"} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lib $box_libs {
  read_liberty $lib
}

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]

# CELLS
# Weak drives as the platform bars them. Scan flops come only from the scan swap,
# and DFFHQx4 has no scan twin, so every flop is a DFFHQN that the layout swaps for
# SDFH. No latches, asynchronous or falling-edge flops. Clock gates stay free,
# because the RTL instantiates its own and none is inferred.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the sign-off comparison with the RTL can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_options [list -top $level]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options $sources

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the registers' mean clock arrival once the tree is built,
# so the clocks arrive at the registers with no tree in front of them.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
