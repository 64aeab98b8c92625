# Scan chains by clock

# Chains of each clock domain, by index of scan_in and scan_out. At the top,
# chains 0 to 31 belong to the partitions and pass through.
set scan_domains_of {
  txd_port {core_clk {0 1 2 3 4 5 6 7}}
  zofingen_txd {core_clk {32 33 34 35 36 37} mgmt_clk {38}}
}
set scan_domains [dict get $scan_domains_of [[ord::get_db_block] getName]]

# Follow a clock net back through buffers, inverters and clock gates to the
# input port that drives it.
proc clock_root {net} {
  set start [$net getName]
  if {[info exists ::clock_root_of($start)]} {
    return $::clock_root_of($start)
  }
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set root $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  set ::clock_root_of($start) $root
  return $root
}
