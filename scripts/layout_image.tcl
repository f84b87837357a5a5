# Picture of a placed or routed level from its DEF
#   QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
# with DEF, IMAGE and, for the top, BLOCK_LEFS in the environment.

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

set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}]
# Supply nets and the upper layers hidden, so that macros, cells and the
# lower wiring show
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false}]
foreach layer {M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
