# Worst slack of the final layout

proc give_up {text} {
  puts "final_slack: $text"
  puts "final_slack: FAIL, the check could not run"
  exit 1
}

# Read the figures that the final stage printed after extraction
if {![info exists ::env(LOG)] || ![file readable $::env(LOG)]} {
  give_up "final log [expr {[info exists ::env(LOG)] ? $::env(LOG) : {(LOG unset)}}] is missing"
}
set stream [open $::env(LOG)]
set log [read $stream]
close $stream
set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
set failures {}
foreach corner {slow fast} {
  if {![regexp "final: $corner: setup WNS $number TNS $number, hold WNS $number TNS $number" $log \
        -> setup_wns setup_tns hold_wns hold_tns]} {
    give_up "$::env(LOG) has no slack line for the $corner corner"
  }
  puts "final_slack: $corner: setup WNS $setup_wns ps, TNS $setup_tns ps; hold WNS $hold_wns ps, TNS $hold_tns ps"
  if {$setup_wns < 0} {
    lappend failures "setup $setup_wns ps at $corner"
  }
  if {$hold_wns < 0} {
    lappend failures "hold $hold_wns ps at $corner"
  }
}

# verdict
if {[llength $failures] > 0} {
  puts "final_slack: FAIL, negative slack: [join $failures {, }]"
  exit 1
}
puts "final_slack: PASS, no negative slack at either corner"
