# Netlist with one scan link cut

set stream [open $::env(IN)]
set text [read $stream]
close $stream

# Tie the scan input of the middle scan flop low, which cuts its chain there
set links [regexp -all -inline -indices {\.SI\([^()]+\)} $text]
if {[llength $links] == 0} {
  puts "scan_case: no scan input in $::env(IN)"
  exit 1
}
set place [lindex $links [expr {[llength $links] / 2}]]
puts "scan_case: [string range $text {*}$place] of [llength $links] scan inputs tied low"
set text [string replace $text {*}$place ".SI(1'b0)"]

set stream [open $::env(OUT) w]
puts -nonewline $stream $text
close $stream
