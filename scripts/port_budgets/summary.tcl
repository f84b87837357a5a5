lassign $argv out config
set corners {slow fast}
set failures 0
set misses {}

proc stop {message} {
  puts "FAIL port budgets: $message"
  exit 1
}

# CONFIGURATION
# Only the tables that carry budgets and clocks are read, and in them every
# line must be understood.
proc toml_value {text} {
  set text [string trim $text]
  if {[regexp {^"([^"]*)"$} $text -> word]} {
    return $word
  }
  if {[regexp {^\[(.*)\]$} $text -> items]} {
    set values {}
    foreach item [split $items ,] {
      set item [string trim $item]
      if {$item eq ""} {
        continue
      }
      if {[regexp {^"([^"]*)"$} $item -> word]} {
        lappend values $word
      } elseif {[string is double -strict $item]} {
        lappend values $item
      } else {
        error "array item $item"
      }
    }
    return $values
  }
  if {[string is double -strict $text]} {
    return $text
  }
  error "value $text"
}

proc read_config {file} {
  global ports clocks
  if {![file readable $file]} {
    stop "no configuration $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set table ""
  set includes {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[\[([^\]]+)\]\]$} $line -> name] || [regexp {^\[([^\]]+)\]$} $line -> name]} {
      set table $name
      if {$table eq "timing.port"} {
        lappend ports {}
      } elseif {$table eq "timing.clock"} {
        lappend clocks {}
      }
      continue
    }
    if {$table ni {timing.port timing.clock}} {
      if {$table eq "" && [regexp {^include\s*=\s*(.*)$} $line -> value]} {
        if {[catch {toml_value $value} includes]} {
          stop "$file:$number: include not understood"
        }
      }
      continue
    }
    if {![regexp {^([a-z_]+)\s*=\s*(.*)$} $line -> key value] ||
        $key ni {name modes input_ns output_ns driver load_ff period_ns uncertainty_ns} ||
        [catch {toml_value $value} parsed]} {
      stop "$file:$number: line not understood in \[\[$table\]\]: $line"
    }
    if {$table eq "timing.port"} {
      set entry [lindex $ports end]
      dict set entry $key $parsed
      lset ports end $entry
    } else {
      set entry [lindex $clocks end]
      dict set entry $key $parsed
      lset clocks end $entry
    }
  }
  foreach include $includes {
    read_config $include
  }
}

set ports {}
set clocks {}
read_config $config

# The functional clock of the engine's configuration
set period ""
foreach clock $clocks {
  if {[dict get $clock name] eq "clk" && (![dict exists $clock modes] || "func" in [dict get $clock modes])} {
    set period [expr {1000.0 * [dict get $clock period_ns]}]
    lassign [dict get $clock uncertainty_ns] hold_uncertainty setup_uncertainty
    set hold_uncertainty [expr {1000.0 * $hold_uncertainty}]
    set setup_uncertainty [expr {1000.0 * $setup_uncertainty}]
  }
}
if {$period eq ""} {
  stop "no functional clk in $config and its includes"
}

# The first table in the file whose name matches the pin and that sets the
# direction's budget gives it; brackets in a name stand for themselves.
proc budget_of {pin key} {
  global ports
  foreach entry $ports {
    if {![dict exists $entry $key] || ![dict exists $entry name]} {
      continue
    }
    if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} [dict get $entry name]]
    if {[string match $pattern $pin]} {
      lassign [dict get $entry $key] low high
      return [list [dict get $entry name] [expr {1000.0 * $low}] [expr {1000.0 * $high}]]
    }
  }
  return {}
}

# MEASUREMENTS
foreach corner $corners {
  set file $out/engine_$corner.txt
  if {![file readable $file]} {
    stop "no engine reference for $corner ($file)"
  }
  set channel [open $file]
  set line [gets $channel]
  close $channel
  if {![regexp {^corner \S+ registers \d+ early ([-0-9.]+) late ([-0-9.]+)$} $line -> early late]} {
    stop "$file not understood: $line"
  }
  set latency($corner,early) $early
  set latency($corner,late) $late
}

# budget(instance,group,direction) holds the measured low and high budget
# and the pins that set them; a side left as "-" is judged at the other corner.
set rows {}
set instances {}
foreach corner $corners {
  set file $out/top_$corner.tsv
  if {![file readable $file]} {
    stop "no measurement at $corner ($file)"
  }
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[llength [split $line \t]] != 7} {
      stop "$file: line not understood: $line"
    }
    lassign [split $line \t] instance pin direction clock_early clock_late value source
    if {$instance ni $instances} {
      lappend instances $instance
    }
    set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
    set budget [budget_of $pin $key]
    if {$budget eq ""} {
      if {$value ne "-"} {
        lappend misses "FAIL $instance/$pin ($direction) is timed at $corner but the configuration gives it no budget"
        incr failures
      } else {
        dict set untimed $instance/$pin 1
      }
      continue
    }
    lassign $budget group low high
    set row [list $instance $group $direction]
    if {$row ni $rows} {
      lappend rows $row
      set limit($row) [list $low $high]
    }
    if {$value eq "-" && $source eq "unchecked"} {
      dict set unchecked $instance/$pin 1
      continue
    }
    if {$value eq "-"} {
      lappend misses "FAIL $instance/$pin ($direction) has a budget but no timed path at $corner"
      incr failures
      continue
    }
    # Engine reference: its clock pin plus its registers' mean latency, early
    # or late as the engine's own constraints place the outside clock.
    set reference_early [expr {$clock_early + $latency($corner,early)}]
    set reference_late [expr {$clock_late + $latency($corner,late)}]
    if {$corner eq "slow" && $direction eq "input"} {
      set used [expr {$value - $reference_late}]
    } elseif {$corner eq "slow"} {
      set used [expr {$reference_early + $period - $setup_uncertainty - $value}]
    } elseif {$direction eq "input"} {
      set used [expr {$value - $reference_early}]
    } else {
      set used [expr {$reference_late + $hold_uncertainty - $value}]
    }
    set side [expr {$corner eq "slow" ? "high" : "low"}]
    if {![info exists measured($row,$side)] ||
        ($side eq "high" && $used > $measured($row,$side)) || ($side eq "low" && $used < $measured($row,$side))} {
      set measured($row,$side) $used
      set worst($row,$side) $pin
    }
  }
  close $channel
}

# VERDICT
# Inputs and outputs alike: the top may use at most the high budget, and the
# early side must stay at or after the low one.
proc row_line {cells} {
  return [format "%-10s %-9s %-6s %-14s %-9s %-20s %-9s %-20s %s" {*}$cells]
}
set lines {}
lappend lines "Port budgets of $config as the top uses them"
foreach corner $corners {
  lappend lines [format "engine reference at %s: mean register latency %.1f ps early, %.1f ps late" \
    $corner $latency($corner,early) $latency($corner,late)]
}
lappend lines [format "configuration clock: period %.0f ps, setup uncertainty %.0f ps, hold uncertainty %.0f ps" \
  $period $setup_uncertainty $hold_uncertainty]
lappend lines ""
lappend lines [row_line {instance group dir "budget (ps)" "max (ps)" "worst pin" "min (ps)" "worst pin" verdict}]
foreach row $rows {
  lassign $row instance group direction
  lassign $limit($row) low high
  set verdict PASS
  set cells [list $instance $group [expr {$direction eq "input" ? "in" : "out"}] [format "%.0f to %.0f" $low $high]]
  foreach side {high low} {
    if {![info exists measured($row,$side)]} {
      lappend cells - -
      set verdict FAIL
      continue
    }
    lappend cells [format %.1f $measured($row,$side)] $worst($row,$side)
    if {($side eq "high" && $measured($row,$side) > $high) || ($side eq "low" && $measured($row,$side) < $low)} {
      set verdict FAIL
    }
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend cells $verdict
  lappend lines [row_line $cells]
}
if {[info exists unchecked]} {
  lappend lines ""
  lappend lines "read by no register of the engine (no check in its view), so not budgeted: [join [lsort -dictionary [dict keys $unchecked]] " "]"
}
if {[info exists untimed]} {
  lappend lines ""
  lappend lines "untimed in function, with no budget: [join [lsort -dictionary [dict keys $untimed]] " "]"
}
lappend lines ""
lappend lines {*}$misses
lappend lines "PORT BUDGETS [expr {$failures == 0 ? "PASS" : "FAIL ($failures)"}]"
set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures == 0 ? 0 : 1}]
