# CORE SIZE
# Cells are counted with their scan twins, which replace the flops after this step.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
if {[info exists core_outline]} {
  # The plan's derived outline, which the outline goal holds
  lassign $core_outline core_width core_height
} else {
  set core_width [snap_up [expr {sqrt($core_area / $core_aspect)}] $macro_step_x]
  set core_height [snap_up [expr {$core_area / $core_width}] $macro_step_y]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.2f x %.2f um: cells %.0f um2, macros %.0f um2, %.1f%% of the core" $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
set macro_width 8.36
set macro_height 33.6
set pair_width [expr {2 * $macro_width + $pair_channel}]
set stack_pitch [snap_up $macro_height $macro_step_y]
set west_x $core_margin
set east_x [snap_down [expr {$die_width - $core_margin - $pair_width}] $macro_step_x]
set south_y $core_margin

foreach bank $west_banks level {0 1 2} {
  place_pair [find_macro [list $bank_pattern $way_pattern] [list $bank 0]] \
    [find_macro [list $bank_pattern $way_pattern] [list $bank 1]] \
    $west_x [expr {$south_y + $level * $stack_pitch}] $pair_channel
}

foreach bank $east_banks level {0 1} {
  place_pair [find_macro [list $bank_pattern $way_pattern] [list $bank 0]] \
    [find_macro [list $bank_pattern $way_pattern] [list $bank 1]] \
    $east_x [expr {$south_y + $level * $stack_pitch}] $pair_channel
}

# South pairs spread evenly between the two side columns
set south_free [expr {$east_x - $west_x - (1 + [llength $south_banks]) * $pair_width}]
set south_gap [expr {$south_free / ([llength $south_banks] + 1)}]
if {$south_gap < $macro_halo} {
  error "south pairs do not fit: [format %.1f $south_gap] um between pairs"
}
foreach bank $south_banks slot {1 2 3} {
  set x [snap_down [expr {$west_x + $slot * ($pair_width + $south_gap)}] $macro_step_x]
  place_pair [find_macro [list $bank_pattern $way_pattern] [list $bank 0]] \
    [find_macro [list $bank_pattern $way_pattern] [list $bank 1]] \
    $x $south_y $pair_channel
}

# History pairs on the east column's third level and west of it
set history_y [expr {$south_y + 2 * $stack_pitch}]
foreach pair $history_pairs x [list $east_x [snap_down [expr {$east_x - $pair_width - $south_gap}] $macro_step_x]] {
  place_pair [find_macro [list $history_pattern] [list [lindex $pair 0]]] \
    [find_macro [list $history_pattern] [list [lindex $pair 1]]] \
    $x $history_y $pair_channel
}

# Global placement leaves the pairs' pin channels to the pins' own tie, hold
# and repair cells, which legalization may still put there
foreach inst [block_macros] {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list $x0 $y0 [expr {$x0 + $pair_channel}] $y1] -soft
}

# PINS
foreach group $pin_groups {
  lassign $group pattern from to
  set ports [get_ports $pattern]
  set_io_pin_constraint -pin_names $ports \
    -region top:[format %.3f [expr {$from * $die_width}]]-[format %.3f [expr {$to * $die_width}]]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
