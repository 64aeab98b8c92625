# Timing model with one arc made slower

set pin $::env(PIN)
set delta $::env(DELTA)
if {![file readable $::env(IN)]} {
  puts "model_case: $::env(IN) is missing"
  exit 1
}
set stream [open $::env(IN)]
set text [read $stream]
close $stream

# Find the pin's late clock-to-output arc, the rising_edge group without an sdf_cond
set pin_start [string first "pin(\"$pin\")" $text]
if {$pin_start < 0} {
  puts "model_case: no pin $pin in $::env(IN)"
  exit 1
}
set start $pin_start
set arc ""
while {1} {
  set start [string first "timing() \{" $text [expr {$start + 1}]]
  set next_pin [string first "pin(" $text [expr {$pin_start + 1}]]
  if {$start < 0 || ($next_pin >= 0 && $start > $next_pin)} {
    break
  }
  set end [string first "\n      \}\n" $text $start]
  set group [string range $text $start $end]
  if {[string match "*timing_type : rising_edge;*" $group] && ![string match "*sdf_cond*" $group]} {
    set arc $group
    break
  }
}
if {$arc eq ""} {
  puts "model_case: no late clock-to-output arc on $pin"
  exit 1
}

# Add the delta to every delay of that arc
set changed $arc
set count 0
foreach kind {cell_rise cell_fall} {
  set pattern [format {%s\(\S+\) \{\s*values\(([^)]*)\)} $kind]
  if {![regexp -indices $pattern $changed -> range]} {
    continue
  }
  set numbers [string range $changed {*}$range]
  set moved [regsub -all {[-\d.]+} $numbers {[format %.2f [expr {&+$delta}]]}]
  set moved [subst -nobackslashes -novariables [string map [list {$delta} $delta] $moved]]
  set changed [string replace $changed {*}$range $moved]
  incr count
}
if {$count == 0} {
  puts "model_case: the arc on $pin has no delay table"
  exit 1
}
set text [string replace $text $start $end $changed]
set stream [open $::env(OUT) w]
puts -nonewline $stream $text
close $stream
puts "model_case: $count delay tables of the late arc on $pin raised by $delta ps in $::env(OUT)"
