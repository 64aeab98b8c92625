# Unrouted nets and unconnected supplies

if {![info exists ::env(IN)] || ![file readable $::env(IN)]} {
  puts "route_nets: database [expr {[info exists ::env(IN)] ? $::env(IN) : {(IN unset)}}] is missing"
  puts "route_nets: FAIL, the check could not run"
  exit 1
}
read_db $::env(IN)
set block [ord::get_db_block]

# Find signal nets with two or more pins and no wire
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "route_nets: [llength $unrouted] of $signal_nets signal nets without a wire"
foreach name $unrouted {
  puts "route_nets net: $name"
}

# Find supply pins of cells and macros that no net reaches, and supply nets
# without straps
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "route_nets: [llength $loose] of $supply_pins supply pins unconnected [lrange $loose 0 4]"
set bare {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    lappend bare [$net getName]
  }
}
puts "route_nets: [llength $bare] supply nets without straps $bare"

# verdict
if {[llength $unrouted] + [llength $loose] + [llength $bare] > 0} {
  puts "route_nets: FAIL, [llength $unrouted] unrouted nets, [llength $loose] unconnected supply pins, [llength $bare] bare supply nets"
  exit 1
}
puts "route_nets: PASS, every signal net routed and every supply pin connected"
