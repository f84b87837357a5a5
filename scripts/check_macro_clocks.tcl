# Macros whose read and write meet on one word in one cycle keep both clock pins
# on one net of the routed layout, so that neither edge comes first.
#   BLOCK=lz4_engine CHECK_DB=build/lz4_engine/5_final.odb PNR scripts/check_macro_clocks.tcl
source flow/common/kit.tcl
set block_name $::env(BLOCK)

if {[catch {
  read_kit {slow}
  read_db $::env(CHECK_DB)
} message]} {
  puts "MACRO CLOCKS FAIL: $message"
  exit 1
}
set block [ord::get_db_block]
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
if {[info exists ::env(SHARED_CLOCK_MACROS)]} {
  set shared_clock_macros $::env(SHARED_CLOCK_MACROS)
}

# SHARED CLOCK PINS
set shared 0
set split {}
set matched 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm rclk] eq "NULL"} {
    continue
  }
  incr matched
  if {[regexp -- $shared_clock_macros [$inst getName]]} {
    set read_net [[$inst findITerm rclk] getNet]
    set write_net [[$inst findITerm wclk] getNet]
    if {$read_net eq "NULL" || $read_net ne $write_net} {
      lappend split [$inst getName]
    } else {
      incr shared
    }
  }
}
if {$matched == 0 || $shared + [llength $split] == 0} {
  puts "MACRO CLOCKS FAIL: no macro matches $shared_clock_macros"
  exit 1
}
if {[llength $split] > 0} {
  puts "MACRO CLOCKS FAIL: [llength $split] macros with rclk and wclk on two nets: [join [lrange $split 0 3] {, }]"
  exit 1
}
puts "MACRO CLOCKS PASS: $shared of $matched macros have rclk and wclk on one net ($shared_clock_macros)"
exit 0
