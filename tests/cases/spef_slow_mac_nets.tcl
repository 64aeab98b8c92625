# Parasitics with slow nets into the MAC

# Copy a SPEF and raise the resistance of every net that drives a u_mac
# input whose name matches PIN, by FACTOR.
set pattern $::env(PIN)
set factor $::env(FACTOR)
if {![file readable $::env(IN)]} {
  puts "spef_case: $::env(IN) is missing"
  exit 1
}
set in [open $::env(IN)]
set out [open $::env(OUT) w]

# The MAC's name, as the name map gives it
set mac u_mac
set block {}
set slowed 0
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\*[0-9]+) u_mac$} $line -> index]} {
    set mac $index
  }
  if {[string match {\*D_NET *} $line]} {
    set block [list $line]
    continue
  }
  if {[llength $block] == 0} {
    puts $out $line
    continue
  }
  lappend block $line
  if {$line ne "*END"} {
    continue
  }

  # Scale the resistors of a finished net if it reaches a matching pin
  set slow 0
  foreach item $block {
    if {[regexp "^\\*I [string map {* \\*} $mac]:(\\S+) I " $item -> pin] && [regexp "^($pattern)\$" $pin]} {
      set slow 1
    }
  }
  set section ""
  foreach item $block {
    regexp {^\*(CONN|CAP|RES)$} $item -> section
    # A resistor line may end in a space
    if {$slow && $section eq "RES" && [regexp {^(\d+ \S+ \S+) ([0-9.eE+-]+)\s*$} $item -> head value]} {
      set item "$head [expr {$factor * $value}]"
      incr scaled
    }
    puts $out $item
  }
  incr slowed $slow
  set block {}
}
close $in
close $out
puts "spef_case: $slowed nets into $mac pins matching $pattern, $scaled resistors times $factor"
if {$slowed == 0 || $scaled == 0} {
  puts "spef_case: nothing was slowed"
  exit 1
}
