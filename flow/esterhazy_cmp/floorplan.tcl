# CELL AREA BY MODULE
set block [ord::get_db_block]
set db [ord::get_db]
set module_regions [dict create]
foreach module $west_column_modules {
  dict set module_regions $module west_column
}
foreach module $east_column_modules {
  dict set module_regions $module east_column
}
foreach modules $spine_modules {
  foreach module $modules {
    dict set module_regions $module spine_[lindex $modules 0]
  }
}
set region_members [label_cells $module_regions $default_region $port_regions]
set areas [region_areas $region_members]
set total_area 0.0
dict for {region area} $areas {
  set total_area [expr {$total_area + $area}]
}
proc area_of {region} {
  global areas
  return [expr {[dict exists $areas $region] ? [dict get $areas $region] : 0.0}]
}

# DIE
set engine [$db findMaster $engine_master]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
set engines_width [expr {3 * $engine_width + 2 * $engine_channel}]
set west_area [area_of west_column]
set east_area [area_of east_column]
set spine_area [expr {$total_area - $west_area - $east_area}]

# Spine and columns grow together
set spine_height $spine_least_height
for {set round 0} {$round < 4} {incr round} {
  set core_height [expr {2 * $engine_height + $spine_height}]
  set west_width [expr {max($column_least_width, $west_area / ($region_utilization * $column_span))}]
  set east_width [expr {max($column_least_width, $east_area / ($region_utilization * $column_span))}]
  set spine_width $engines_width
  set spine_height [expr {max($spine_least_height, $spine_area / ($region_utilization * $spine_width))}]
}
set west_width [snap_up $west_width 0.432]
set east_width [snap_up $east_width 0.432]
set spine_height [snap_up $spine_height 2.16]
if {[info exists region_outline]} {
  # The plan's derived outline, which the outline goal holds
  puts [format "top: derived from the cells: columns %.3f and %.3f um, spine %.2f um" $west_width $east_width $spine_height]
  lassign $region_outline west_width east_width spine_height
}
set core_width [expr {$west_width + $east_width + $engines_width + 2 * $engine_channel}]
set core_height [expr {2 * $engine_height + $spine_height}]
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] 0.432]
set die_height [snap_up [expr {$core_height + 2 * $core_margin}] 2.16]
puts [format "top: die %.1f x %.1f um, columns %.1f and %.1f um, spine %.1f um; cells %.0f um2 (columns %.0f and %.0f, spine %.0f)" \
  $die_width $die_height $west_width $east_width $spine_height $total_area $west_area $east_area $spine_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ENGINES
set engines_x [expr {$core_margin + $west_width + $engine_channel}]
set south_y $core_margin
set north_y [expr {$die_height - $core_margin - $engine_height}]
set channels {}
foreach {row orientation names} $engine_rows {
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  foreach name $names slot {0 1 2} {
    set x [expr {$engines_x + $slot * ($engine_width + $engine_channel)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    if {$row eq "north" && $slot > 0} {
      lappend channels [expr {$x - $engine_channel}] $x
    }
  }
}
set spine_y0 [expr {$south_y + $engine_height}]
set spine_y1 $north_y

# REGIONS
set column_y0 [expr {($spine_y0 + $spine_y1 - $column_span) / 2}]
set column_y1 [expr {($spine_y0 + $spine_y1 + $column_span) / 2}]
make_region west_column $core_margin $column_y0 [expr {$core_margin + $west_width}] $column_y1
make_region east_column [expr {$die_width - $core_margin - $east_width}] $column_y0 \
  [expr {$die_width - $core_margin}] $column_y1

# Spine regions from west to east, each as wide as its share of the cells
set spine_x0 [expr {$core_margin + $west_width}]
set spine_x1 [expr {$die_width - $core_margin - $east_width}]
set x $spine_x0
foreach modules $spine_modules {
  set region spine_[lindex $modules 0]
  set width [expr {($spine_x1 - $spine_x0) * [area_of $region] / $spine_area}]
  make_region $region $x [expr {$spine_y0 + $macro_halo}] [expr {$x + $width}] [expr {$spine_y1 - $macro_halo}]
  set x [expr {$x + $width}]
}

# Channels between engines carry wires and repeaters, not the top's logic
foreach {x0 x1} $channels {
  create_blockage -region [list $x0 $spine_y1 $x1 [expr {$die_height - $core_margin}]] -soft
  create_blockage -region [list $x0 $core_margin $x1 $spine_y0] -soft
}

# PINS
foreach rule $pin_rules {
  lassign $rule pattern edge from to
  if {$from eq "channel1" || $from eq "channel2"} {
    set index [expr {$from eq "channel1" ? 0 : 2}]
    set x0 [lindex $channels $index]
    set x1 [lindex $channels [expr {$index + 1}]]
    set region $edge:[format %.3f $x0]-[format %.3f $x1]
  } elseif {$from eq "column"} {
    set region $edge:[format %.3f $column_y0]-[format %.3f $column_y1]
  } else {
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    set region $edge:[format %.3f [expr {$from * $length}]]-[format %.3f [expr {$to * $length}]]
  }
  set_io_pin_constraint -pin_names [get_ports $pattern] -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
