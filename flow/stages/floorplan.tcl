source flow/common/kit.tcl
source flow/common/macros.tcl
source flow/common/stage.tcl
source flow/common/regions.tcl
set block_name $::env(BLOCK)
set out $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

read_kit
read_verilog $::env(NETLIST)
link_design $block_name
read_constraints
set_kit_rc
source flow/$block_name/setup.tcl

source flow/$block_name/floorplan.tcl

source scripts/scan_swap.tcl

# Region members by name, after the swap rebuilt the flops
if {[info exists region_members]} {
  add_region_members $region_members
}

set_routing_layers -signal $signal_layers -clock $clock_layers
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$block_name/pdn.tcl

report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
