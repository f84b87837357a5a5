# Replaces every DFFHQN flop with its scan twin SDFH of the same drive and
# threshold, and ties the new scan enable pins to the scan_en port. Scan-in
# pins stay open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  # The twin has two more pins, so the instance is rebuilt under its own name
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# Any other flop left without a scan twin is reported, since it breaks full scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
puts "scan swap: $swapped flops replaced, [llength $plain] left without scan"
if {[llength $plain] > 0} {
  puts "scan swap: not scannable: [lrange $plain 0 19]"
}
