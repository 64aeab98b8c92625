# Router violations

proc give_up {text} {
  puts "route_drc: $text"
  puts "route_drc: FAIL, the check could not run"
  exit 1
}

# Read the count that the route stage printed
if {![info exists ::env(LOG)] || ![file readable $::env(LOG)]} {
  give_up "route log [expr {[info exists ::env(LOG)] ? $::env(LOG) : {(LOG unset)}}] is missing"
}
set stream [open $::env(LOG)]
set log [read $stream]
close $stream
if {![regexp {route: (\d+) router violations} $log -> logged]} {
  give_up "$::env(LOG) has no count of router violations, so detailed routing did not finish"
}

# Count the violations in the router's report by type and layer
if {![info exists ::env(REPORT)] || ![file readable $::env(REPORT)]} {
  give_up "violation report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : {(REPORT unset)}}] is missing"
}
set stream [open $::env(REPORT)]
set counted 0
set kinds [dict create]
set kind ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*violation type:\s*(.*\S)} $line -> kind]} {
    incr counted
  } elseif {$kind ne "" && [regexp {on Layer (\S+)} $line -> layer]} {
    dict incr kinds "$kind on $layer"
    set kind ""
  }
}
close $stream
puts "route_drc: $counted violations in $::env(REPORT), $logged in the route log"
if {$counted != $logged} {
  give_up "the report and the log disagree"
}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $kinds]] {
  puts [format "route_drc: %6d %s" $count $name]
}

# verdict
if {$counted > 0} {
  puts "route_drc: FAIL, $counted router violations"
  exit 1
}
puts "route_drc: PASS, no router violations"
