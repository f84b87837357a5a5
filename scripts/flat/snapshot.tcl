lassign $argv destination
set levels [lrange $argv 1 end]

proc stop {message} {
  puts "flat timing inputs: $message"
  exit 1
}

proc stamp {file} {
  file stat $file status
  return [list $status(size) $status(mtime)]
}

# A layout that is being rewritten can leave a netlist without its SPEF, or
# change a file while it is copied: each level is taken whole or not at all.
set staging $destination.new
file delete -force $staging
set manifest {}
foreach {level netlist spef} $levels {
  foreach file [list $netlist $spef] {
    if {![file readable $file]} {
      stop "missing $file for $level"
    }
  }
  if {[file mtime $spef] < [file mtime $netlist]} {
    stop "$spef is older than $netlist: the layout of $level is being rerun or its extraction is stale"
  }
  file mkdir $staging/$level
  foreach file [list $netlist $spef] target [list 5_final.v 5_final.spef] {
    set before [stamp $file]
    file copy $file $staging/$level/$target
    if {[stamp $file] ne $before || [file size $staging/$level/$target] != [lindex $before 0]} {
      stop "$file changed while it was copied"
    }
    lappend manifest [format "%s %s %s %s" $level $file \
      [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1] [lindex [exec sha256sum $staging/$level/$target] 0]]
  }
}
set channel [open $staging/manifest.txt w]
puts $channel [join $manifest \n]
close $channel
file delete -force $destination
file rename $staging $destination
puts [join $manifest \n]
