# Clock insertion and skew across both levels

set corner $::env(CORNER)
set mode $::env(MODE)
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set insertion_limit 640.0
set skew_limit 120.0
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "clock_insertion: FAIL $text"
}

proc input_file {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file readable $path]} {
    puts "clock_insertion: $name $path is missing"
    puts "clock_insertion: FAIL, inputs missing"
    exit 1
  }
  return $path
}

# The MAC view carries its internal insertion on the clock pin, which timing
# adds nowhere once clocks are propagated, so it is added here.
set mac_internal [dict get {SS 200.0 FF 120.0} $corner]

# Find the inputs, which signoff leaves after a full run of each level
set top_netlist [input_file TOP_NETLIST $signoff_dir/zofingen_txd/layout/final.v]
set port_netlist [input_file PORT_NETLIST $signoff_dir/txd_port/layout/final.v]
set top_spef [input_file TOP_SPEF $signoff_dir/zofingen_txd/parasitics/$corner.spef]
set port_spef [input_file PORT_SPEF $signoff_dir/txd_port/parasitics/$corner.spef]
set sdc [input_file SDC constraints/zofingen_txd.$mode.sdc]
puts "clock_insertion: mode $mode, corner $corner, MAC internal insertion $mac_internal ps"

# Read the cells, SRAMs and MAC of this corner, never the partition's view
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    puts "clock_insertion: Liberty $lib is missing"
    puts "clock_insertion: FAIL, inputs missing"
    exit 1
  }
  read_liberty $lib
}

# Link flat and read the parasitics of each level
read_verilog $top_netlist
read_verilog $port_netlist
link_design zofingen_txd
set partitions [get_cells -filter "ref_name == txd_port" *]
set mac [get_cells -filter "ref_name == rx_mac_quad" *]
if {[llength $partitions] != 4 || [llength $mac] != 1} {
  puts "clock_insertion: [llength $partitions] partitions and [llength $mac] MAC, expected 4 and 1"
  puts "clock_insertion: FAIL, design not linked flat"
  exit 1
}
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $port_spef
}
set ::clock_tree_built 1
read_sdc $sdc

# Measure the tree at the corner itself. The SDC's derates are margins of
# the timing checks and no part of the insertion.
unset_timing_derate

# Collect the clock pins of flops, the MAC and the SRAMs. The timer counts
# only the read clock of a 1R1W SRAM as a register clock, so SRAM pins are
# taken from the clock network instead.
set srams [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fake* [get_property [get_property $pin instance] ref_name]]} {
    lappend clock_pins $pin
  }
}
foreach sram $srams {
  foreach pin [get_pins [get_full_name $sram]/*] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
}

# Group each pin by partition, top, MAC and SRAM
proc group_of {pin} {
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  if {$master eq "rx_mac_quad"} {
    return MAC
  }
  if {[string match fake* $master]} {
    return SRAM
  }
  if {[regexp {^(u_port[0-9]+)/} [get_full_name $cell] -> partition]} {
    return $partition
  }
  return top
}

# Take the arrival of the rising core_clk edge at each pin
set arrivals {}
set unclocked {}
set other_clock 0
foreach pin $clock_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[lsearch -exact $clocks core_clk] < 0} {
    incr other_clock
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set group [group_of $pin]
  if {$group eq "MAC"} {
    set arrival [expr {$arrival + $mac_internal}]
  }
  dict lappend arrivals $group [list $arrival [get_full_name $pin]]
}
puts "clock_insertion: $other_clock register clock pins on other clocks left out"
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins without a core_clk arrival, such as [lrange $unclocked 0 4]"
}

# Figures of each group, then the limits over flops and the MAC
set judged {}
foreach group [lsort [dict keys $arrivals]] {
  set sorted [lsort -real -index 0 [dict get $arrivals $group]]
  set count [llength $sorted]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set sum 0.0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  puts [format "clock_insertion: %-7s %6d pins, min %6.1f, mean %6.1f, max %6.1f ps (latest %s)" \
    $group $count $earliest [expr {$sum / $count}] $latest $latest_pin]
  if {$group ne "SRAM"} {
    lappend judged [list $earliest $earliest_pin] [list $latest $latest_pin]
  }
}
if {[llength $judged] == 0} {
  fail "no flop on core_clk"
} else {
  set judged [lsort -real -index 0 $judged]
  lassign [lindex $judged 0] earliest earliest_pin
  lassign [lindex $judged end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock_insertion: insertion %.1f ps at %s, limit %.0f ps" $latest $latest_pin $insertion_limit]
  puts [format "clock_insertion: skew %.1f ps, from %s to %s, limit %.0f ps" $skew $earliest_pin $latest_pin $skew_limit]
  if {$latest > $insertion_limit} {
    fail "insertion"
  }
  if {$skew > $skew_limit} {
    fail "skew"
  }
}
puts "clock_insertion: SRAM clock pins are reported only, since their internal insertion is not known"

# verdict
if {[llength $failures] > 0} {
  puts "clock_insertion: FAIL in $mode at $corner: [join $failures {; }]"
  exit 1
}
puts "clock_insertion: PASS in $mode at $corner"
