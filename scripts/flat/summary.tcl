lassign $argv out top
set runs [lrange $argv 2 end]
set failures 0
set lines {}

proc row {cells} {
  return [format "%-12s %-6s %-16s %-24s %-24s %-20s %-20s" {*}$cells]
}

lappend lines "Flat timing of $top, both levels' final netlists with their parasitics"
set manifest $out/inputs/manifest.txt
if {[file readable $manifest]} {
  set channel [open $manifest]
  foreach line [split [string trim [read $channel]] \n] {
    lappend lines "input $line"
  }
  close $channel
} else {
  lappend lines "FAIL no input manifest $manifest"
  incr failures
}
lappend lines ""
lappend lines [row {run check "WNS (ps)" "into engines (ps)" "out of engines (ps)" "clk ins./skew (ps)" "hclk ins./skew (ps)"}]

set misses {}
foreach run $runs {
  set file $out/$run.result
  if {![file readable $file]} {
    lappend misses "FAIL $run: no result, see $out/$run.log"
    incr failures
    continue
  }
  set channel [open $file]
  set figures [dict create]
  set complete 0
  foreach line [split [string trim [read $channel]] \n] {
    if {[catch {lassign $line name value limit verdict}] || $verdict ni {PASS FAIL}} {
      lappend misses "FAIL $run: result line not understood: $line"
      incr failures
      continue
    }
    if {$name eq "complete"} {
      set complete 1
      continue
    }
    dict set figures $name $value
    set limits($name) $limit
    if {$verdict eq "FAIL" && $name eq "error"} {
      lappend misses "FAIL $run: $value"
      incr failures
    } elseif {$verdict eq "FAIL"} {
      lappend misses "FAIL $run $name: $value (limit $limit)"
      incr failures
    }
  }
  close $channel
  if {!$complete} {
    lappend misses "FAIL $run: stopped before its end, see $out/$run.log"
    incr failures
    continue
  }
  set check [expr {[dict exists $figures setup_wns_ps] ? "setup" : "hold"}]
  set cells [list [string map {_ " "} $run] $check [dict get $figures ${check}_wns_ps] \
    [dict get $figures ${check}_wns_into_engines_ps] [dict get $figures ${check}_wns_out_of_engines_ps]]
  foreach clock {clk hclk} {
    if {[dict exists $figures ${clock}_insertion_ps]} {
      lappend cells "[dict get $figures ${clock}_insertion_ps] / [dict get $figures ${clock}_skew_ps]"
    } else {
      lappend cells "none"
    }
  }
  lappend lines [row $cells]
}

if {[info exists limits(clk_insertion_ps)]} {
  lappend lines "limits: slack 0 ps, insertion $limits(clk_insertion_ps) ps, skew $limits(clk_skew_ps) ps"
}
lappend lines ""
lappend lines {*}$misses
lappend lines "FLAT [expr {$failures == 0 ? "PASS" : "FAIL ($failures)"}]"
set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures == 0 ? 0 : 1}]
