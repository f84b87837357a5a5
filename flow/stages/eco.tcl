source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl
set block_name $::env(BLOCK)
set out $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

load_stage $::env(ECO_BASE)/5_final.odb 1
source flow/$block_name/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
report_stage 6_eco_base
global_route -start_incremental

# EDITS
set new_cells {}
set touched_nets {}
set tapped_nets {}
set old_nets {}
set chain_siblings {}

proc eco_net {kind args} {
  global block
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    port {
      set name [lindex $args 0]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
      }
    }
    pin {
      lassign $args inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_margin_[string map {. _ [ _ ] _ $ _} $inst_name]_$pin]
        $iterm connect $net
      } else {
        dict set ::tapped_nets [$net getName] 1
      }
    }
    default {
      error "eco: unknown net kind $kind"
    }
  }
  lappend ::touched_nets $net
  return $net
}

# A new register is the scan twin of its synthesized cell, on its sibling's clock
# leaf and scan enable, and goes into the sibling's chain just ahead of it.
proc eco_register {name cell sibling_name} {
  global block db
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
    error "eco: no scan twin for $cell"
  }
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL"} {
    error "eco: no sibling register $sibling_name"
  }
  # The base keeps the brackets of register names escaped, as the layout's netlist reads them
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
  lassign [$sibling getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
  }
  dict set ::chain_siblings $name $sibling_name
  lappend ::new_cells $inst
}

proc eco_cell {name cell} {
  global block db
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  lappend ::new_cells [odb::dbInst_create $block $master $name]
}

proc eco_connect {inst_name pin kind args} {
  global block
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  set net [eco_net $kind {*}$args]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_rewire {inst_name pin kind args} {
  global block
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $kind {*}$args]
}

# An output port's new cone drives the port's output buffer
proc eco_rewire_port {port kind args} {
  global block
  set net [[$block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "eco: $port is not driven by a buffer"
  }
  eco_rewire [$driver getName] A $kind {*}$args
}

source $::env(ECO_PLAN)

# Each new register goes into its sibling's chain just ahead of it
dict for {name sibling_name} $chain_siblings {
  set inst [$block findInst $name]
  set chain_in [[$block findInst $sibling_name] findITerm SI]
  set chain_net [$chain_in getNet]
  $chain_in disconnect
  [$inst findITerm SI] connect $chain_net
  $chain_in connect [[$inst findITerm QN] getNet]
  lappend touched_nets $chain_net
}

# Logic that fed only the replaced data pins goes, cell by cell back to registers
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne "NULL" && ![[$driver getMaster] isSequential] && ![$driver isDoNotTouch]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_cells] cells added, $removed removed"

# PLACEMENT
# Each new cell starts at the mean of the placed cells it connects to; the
# rest of the design is locked while the new cells are legalized.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    if {[$inst isPlaced] && [string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
set destroyed 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken up"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 6_eco_placed
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# The new logic comes from synthesis unrepaired. It is repaired on the extracted
# wires as the flow's routed edit does, where the base design already meets timing.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage 6_eco_routed
global_route -start_incremental
set eco_setup_margin 10
if {[info exists routed_setup_margin]} {
  set eco_setup_margin [expr {max($eco_setup_margin, $routed_setup_margin)}]
}
set input_allowance {}
if {[info exists routed_input_hold_allowance]} {
  set input_allowance [list [at_mean_arrival clk] [get_ports $routed_input_hold_ports]]
  set_input_delay {*}[lindex $input_allowance 0] -min [expr {-$routed_input_hold_allowance}] [lindex $input_allowance 1]
}

# Repair may change only the new cells and the nets that they touch: the rest of
# the design keeps its cells and wires, so that the ECO stays small.
set kept_insts {}
set kept_nets {}
set eco_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend kept_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    lappend kept_nets $net
  }
}

proc hold_base {hold} {
  foreach inst $::kept_insts {
    $inst setDoNotTouch $hold
  }
  foreach net $::kept_nets {
    $net setDoNotTouch $hold
  }
}

# New and repaired cells are legalized with the base locked
proc legalize_new {} {
  set locked {}
  foreach inst $::kept_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc repair_new {} {
  global input_allowance eco_setup_margin routed_hold_margin
  hold_base 1
  repair_design
  repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $routed_hold_margin
  hold_base 0
}

# A new load on a base net slows the base paths through that net, and the
# repair can change neither the net's driver nor its old loads. Each such net on
# a path that misses gets a new buffer beside its driver, which takes over
# every load that the ECO added.
proc tapped_nets_on_misses {} {
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set name [[$iterm getNet] getName]
      if {[dict exists $::tapped_nets $name] && ![dict exists $::isolated_nets $name]} {
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}

set kept_names {}
foreach inst $kept_insts {
  dict set kept_names [$inst getName] 1
}
set isolated_nets {}
proc isolate_new_loads {name} {
  global block db
  set net [$block findNet $name]
  set driver NULL
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![dict exists $::kept_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $new_loads] == 0} {
    return
  }
  set index [dict size $::isolated_nets]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_margin_isolate_$index]
  set branch [odb::dbNet_create $block eco_margin_isolate_${index}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  dict set ::isolated_nets $name 1
  foreach changed [list $net $branch] {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The misses are read on the repair's own parasitics (extracted before the
# edits, estimated on what changed), before the one detailed route: the extractor
# drops the router's patches from the database.
repair_new
for {set round 1} {$round <= 3} {incr round} {
  set nets [tapped_nets_on_misses]
  puts "eco: round $round, [llength $nets] tapped base nets on paths that miss"
  if {[llength $nets] == 0} {
    break
  }
  foreach name $nets {
    isolate_new_loads $name
  }
  legalize_new
  repair_new
}
puts "eco: [dict size $isolated_nets] tapped base nets isolated behind new buffers"

# The revision's partition views can load a base net more than the base's did:
# a partition pin that the base left unread now drives new logic inside. Each
# base net that then breaks a slew or capacitance limit is released, alone, to
# one more repair; its driver and old loads stay as they are.
proc limit_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {![string match {*VIOLATED*} $line]} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco: limit report names no pin: $line"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set names [[$iterm getNet] getName] 1
  }
  return [dict keys $names]
}
set released {}
foreach name [limit_violator_nets] {
  set net [$block findNet $name]
  if {[$net isDoNotTouch] || [dict exists $eco_nets $name]} {
    continue
  }
  lappend released $net
}
set released_names {}
foreach net $released {
  lappend released_names [$net getName]
}
puts "eco: [llength $released] base nets over a slew or capacitance limit released to the repair: $released_names"
if {[llength $released]} {
  hold_base 1
  foreach net $released {
    $net setDoNotTouch 0
  }
  repair_design
  hold_base 0
  legalize_new
  repair_new
  set left [limit_violator_nets]
  puts "eco: [llength $left] nets over a slew or capacitance limit after the release"
}
if {[llength $input_allowance]} {
  set_input_delay {*}[lindex $input_allowance 0] -min 0 [lindex $input_allowance 1]
}
legalize_new
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# The repair judged the new logic on wires that this detailed route then
# changed: on T42-M it read +0.6 ps, short of its margin, and stopped there,
# since at a positive slack more buffers cost more area than they gained; the
# routed layout read -3.1 ps at u_dispatcher.in_level[5], 180 um from the new
# logic. While a path misses setup on the routed wires, the repair runs again on
# them and the changed nets are routed again, at most twice.
for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
  set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
  if {$worst >= 0} {
    break
  }
  puts [format "eco: routed round %d, worst setup slack %.1f ps" $round $worst]
  global_route -start_incremental
  if {[llength $input_allowance]} {
    set_input_delay {*}[lindex $input_allowance 0] -min [expr {-$routed_input_hold_allowance}] [lindex $input_allowance 1]
  }
  repair_new
  if {[llength $input_allowance]} {
    set_input_delay {*}[lindex $input_allowance 0] -min 0 [lindex $input_allowance 1]
  }
  legalize_new
  global_route -end_incremental
  detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
}
write_db $out/4_route.odb
write_def $out/4_route.def
