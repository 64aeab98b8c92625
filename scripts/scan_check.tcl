# Scan chain check

read_db $::env(IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow common scan_domains.tcl]
set failures 0

proc fail {text} {
  puts "scan_check: FAIL $text"
  incr ::failures
}

# Readers of a net, through the buffers and inverters that repair put in:
# any cell with one input and one output passes the chain on.
proc readers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          lappend outputs $pin
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1} {
        if {[[lindex $outputs 0] getNet] ne "NULL"} {
          lappend nets [[lindex $outputs 0] getNet]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Walk each chain from scan_in to scan_out by SI and QN.
array set on_chain {}
set first_stage {^(.*[./])?meta(\$.*)?$}
foreach {domain indices} $scan_domains {
  foreach index $indices {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "chain $index: scan_in\[$index\] drives nothing"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      set next {}
      set out_ports {}
      foreach reader [readers $net] {
        if {[string match *dbBTerm* $reader]} {
          lappend out_ports [$reader getName]
        } elseif {[[$reader getMTerm] getName] eq "SI"} {
          lappend next [$reader getInst]
        }
      }
      if {[llength $next] > 1} {
        fail "chain $index: [llength $next] scan inputs after [expr {$last eq {} ? {the port} : [$last getName]}]"
        break
      }
      if {[llength $next] == 0} {
        if {"scan_out\[$index\]" ni $out_ports} {
          fail "chain $index: ends after $length flops without reaching scan_out\[$index\]"
        }
        break
      }
      set last [lindex $next 0]
      if {[info exists on_chain($last)]} {
        fail "chain $index: [$last getName] is already on chain $on_chain($last)"
        break
      }
      set on_chain($last) $index
      incr length
      set clock_net [[$last findITerm CLK] getNet]
      set clock [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
      if {$clock ne $domain} {
        fail "chain $index: [$last getName] is clocked from '$clock', not $domain"
      }
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $index: [$last getName] drives nothing"
        break
      }
    }
    if {$last ne "" && [regexp $first_stage [$last getName]]} {
      fail "chain $index: ends on the synchronizer stage [$last getName]"
    }
    puts "scan_check: chain $index on $domain, $length flops"
  }
}

# every scan flop on exactly one chain
set missing 0
foreach inst $scan_flops {
  if {![info exists on_chain($inst)]} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing of [llength $scan_flops] scan flops are on no chain"
}

if {$failures > 0} {
  puts "scan_check: $failures failures"
  exit 1
}
puts "scan_check: PASS, [llength $scan_flops] scan flops on [llength [concat {*}[dict values $scan_domains]]] chains"
