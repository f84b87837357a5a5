source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/spares.tcl
source flow/common/regions.tcl
set block_name $::env(BLOCK)
set out $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

load_stage $out/1_floorplan.odb
source flow/$block_name/setup.tcl
source flow/$block_name/eco.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, for the scan order
global_placement -density $place_density
source scripts/scan_stitch.tcl

global_placement -timing_driven -incremental -density $place_density
drop_regions
place_spares $spare_anchor $spare_cells $spare_tie spare
place_spare_grid $spare_grid_pitch $spare_grid_cells $spare_tie spare_grid

# Every port that switches meets a buffer first, which repair keeps
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Ports and wide selects need buffer trees and sizes for timing, not only for
# slew and load, before the placement is judged
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place
write_db $out/2_place.odb
write_def $out/2_place.def
