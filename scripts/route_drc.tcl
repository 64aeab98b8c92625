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

# Count the violations in the router's report by type and layer, and
# place each by its box
if {![info exists ::env(REPORT)] || ![file readable $::env(REPORT)]} {
  give_up "violation report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : {(REPORT unset)}}] is missing"
}
set stream [open $::env(REPORT)]
set number {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?}
set counted 0
set kinds [dict create]
set sites {}
set kind ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
    if {$kind ne ""} {
      give_up "violation $counted ($kind) in $::env(REPORT) has no box"
    }
    set kind $type
    incr counted
  } elseif {$kind ne "" && [regexp {bbox|on Layer} $line]} {
    if {![regexp "bbox = \\(\\s*($number),\\s*($number)\\s*\\)\\s*-\\s*\\(\\s*($number),\\s*($number)\\s*\\)\\s*on Layer (\\S+)" \
          $line -> x0 y0 x1 y1 layer]} {
      give_up "unreadable box in $::env(REPORT): [string trim $line]"
    }
    dict incr kinds "$kind on $layer"
    lappend sites [format "route_drc site: %s (%.3f, %.3f) (%.3f, %.3f) %s" $layer $x0 $y0 $x1 $y1 $kind]
    set kind ""
  }
}
close $stream
if {$kind ne ""} {
  give_up "violation $counted ($kind) in $::env(REPORT) has no box"
}
puts "route_drc: $counted violations in $::env(REPORT), $logged in the route log"
if {$counted != $logged} {
  give_up "the report and the log disagree"
}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $kinds]] {
  puts [format "route_drc: %6d %s" $count $name]
}
foreach site $sites {
  puts $site
}

# verdict
if {$counted > 0} {
  puts "route_drc: FAIL, $counted router violations"
  exit 1
}
puts "route_drc: PASS, no router violations"
