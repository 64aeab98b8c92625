# Listed misses within and outside their bounds

set out $::env(OUT)
file mkdir $out
proc write_file {name text} {
  set stream [open $::out/$name w]
  puts -nonewline $stream $text
  close $stream
  puts "listed_miss_case: wrote $::out/$name"
}

# Write the rows, with the bounds of tr21 on the project's checks and three
# rows that no comparison can read
write_file pending [join {
  "case-route-drc       \[violations 4, M4 177.3 41.0 179.3 43.0, M4 380.8 41.0 382.8 43.0\] router violations at the lower window banks' top pins"
  "case-route-nets      \[unrouted 32, nets serdes_rx_p* serdes_rx_n*\] the SerDes lanes"
  "case-slack           \[setup SS -73.4, hold SS -9.5, hold FF -1.7\] final stage after the ECO"
  "malformed-route-drc  \[violations four, M4 177.3 41.0 179.3 43.0\] a count in words"
  "unbounded-slack      hold -9.5 ps at SS, with no bound"
  "case-route           \[violations 4\] a stage, which prints no figure"
} \n]\n

# Write router reports and route logs: within the bound, one violation over
# it, and one violation away from the banks
set violations {
  {Short 178.395 42.060 178.413 42.078}
  {"Metal Spacing" 178.300 41.982 178.340 42.078}
  {Short 381.795 42.060 381.813 42.078}
  {"Metal Spacing" 381.700 41.982 381.740 42.078}
}
set reports [dict create \
  drc_within $violations \
  drc_over [linsert $violations end {Short 178.395 42.150 178.413 42.168}] \
  drc_outside [lreplace $violations end end {"Metal Spacing" 250.100 120.024 250.140 120.096}]]
dict for {name list} $reports {
  set text ""
  foreach violation $list {
    lassign $violation kind x0 y0 x1 y1
    append text "  violation type: $kind\n    srcs: net:VSS net:_022948_\n"
    append text "    bbox = ( $x0, $y0 ) - ( $x1, $y1 ) on Layer M4\n"
  }
  write_file $name.rpt $text
  write_file $name.route.log "route: [llength $list] router violations, listed in $name.rpt\n"
}

# Write designs with the 32 SerDes lanes unrouted, and with one more net
set lanes {}
foreach side {p n} {
  for {set lane 0} {$lane < 16} {incr lane} {
    lappend lanes "serdes_rx_$side\[$lane\]"
  }
}
foreach {name nets} [list nets_within $lanes nets_extra [linsert $lanes end _012345_]] {
  set pins ""
  set wires ""
  set index 0
  foreach net $nets {
    append pins "- die_$index + NET $net + DIRECTION INPUT + USE SIGNAL ;\n"
    append pins "- mac_$index + NET $net + DIRECTION OUTPUT + USE SIGNAL ;\n"
    append wires "- $net ( PIN die_$index ) ( PIN mac_$index ) + USE SIGNAL ;\n"
    incr index
  }
  write_file $name.def [join [list \
    "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;" "DESIGN listed_miss_case ;" \
    "UNITS DISTANCE MICRONS 1000 ;" "DIEAREA ( 0 0 ) ( 100000 100000 ) ;" \
    "PINS [expr {2 * [llength $nets]}] ;" "${pins}END PINS" \
    "NETS [llength $nets] ;" "${wires}END NETS" "END DESIGN" ""] \n]
}

# Write final logs: within the bound, setup far below it, and one corner
# missing
set slow "final: slow: setup WNS -73.4 TNS -15440.0, hold WNS -9.5 TNS -3760.6\n"
set fast "final: fast: setup WNS 78.6 TNS 0.0, hold WNS -1.7 TNS -41.1\n"
write_file slack_within.final.log $slow$fast
write_file slack_worse.final.log [string map {-73.4 -300.0} $slow]$fast
write_file slack_unread.final.log $slow
