# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]
set block_start [clock seconds]

# Load the placed design at the slow and the fast corner
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $results_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Take the SRAM clock pins off the clock
# The tree builder would put them on a tree of their own, clocked well ahead
# of the registers. They go back onto the register tree once it is built.
set sram_clocks {}
set sram_clock_pins {rclk wclk}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Build the tree
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average over all layers, which is 2.7 times as resistive.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -max_skew 40

# Time with the built tree
# The SDC places the port budgets at the registers' mean clock arrival once
# the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "cts: no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Nets of the tree ahead of any clock gate, with the arrival at their drivers
proc tree_nets {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend nets [list $net [[$driver getInst] getLocation] [pin_arrival [pin_of $driver] slow]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc connect_feeds {buffers feeds} {
  foreach entry $buffers feed $feeds {
    set input [[lindex $entry 0] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $feed
  }
}

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own beside it, fed from a tree net ahead of
# any clock gate. The four nets whose arrival, plus the buffer and the wire
# to it, promise to come nearest to the registers' mean arrival at SS are
# tried in turn, and the one measured nearest is kept. Nets that end over
# 40 um away come last, because the wire to them grows slow quickly. Only
# buffers are followed, so the polarity is kept.
set mean [mean_clock_arrival core_clk slow]
set pin_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_delay 80.0
set wire_delay 0.2
set reach 40
set buffers {}
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set buffer [odb::dbInst_create $block $pin_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set sram_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set offset [ord::microns_to_dbu 1.5]
  if {[$pin_box xCenter] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xCenter]} {
    set x [expr {[$sram_box xMin] - $offset}]
  } else {
    set x [expr {[$sram_box xMax] + $offset}]
  }
  $buffer setLocation $x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $iterm $net_name]
  incr index
}
global_connect

# Rank the nets for each pin by the arrival that they promise
set ranked {}
foreach entry $buffers {
  lassign $entry buffer iterm net_name
  if {![info exists nets_of($net_name)]} {
    set nets_of($net_name) [tree_nets [$block findNet $net_name]]
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set scored {}
  foreach candidate $nets_of($net_name) {
    lassign $candidate net location arrival
    lassign $location x y
    set distance [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
    set error [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $mean)}]
    if {$distance > $reach} {
      set error [expr {$error + 1000 + $distance}]
    }
    lappend scored [list $error $net]
  }
  if {[llength $scored] == 0} {
    error "cts: no tree net of $net_name for [[$iterm getInst] getName]"
  }
  lappend ranked [lmap item [lrange [lsort -real -index 0 $scored] 0 3] {lindex $item 1}]
}

# Try each pin on its four best nets in turn, and keep the nearest
set results [lrepeat [llength $buffers] {}]
for {set trial 0} {$trial < 4} {incr trial} {
  set feeds [lmap choices $ranked {lindex $choices [expr {min($trial, [llength $choices] - 1)}]}]
  connect_feeds $buffers $feeds
  estimate_parasitics -placement
  set lags [lmap entry $buffers {
    expr {[pin_arrival [pin_of [lindex $entry 1]] slow] - $mean}
  }]
  puts [format "cts: trial %d, SRAM clock pins %.1f to %.1f ps from the mean register arrival of %.1f ps at SS" \
    [expr {$trial + 1}] [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] $mean]
  set results [lmap result $results lag $lags feed $feeds {
    linsert $result end [list [expr {abs($lag)}] $feed]
  }]
}
connect_feeds $buffers [lmap result $results {lindex [lsort -real -index 0 $result] 0 1}]
estimate_parasitics -placement

# Report the SRAM clock arrivals against the registers' mean
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival core_clk $corner]
  set lags [lmap entry $sram_clocks {
    expr {[pin_arrival [pin_of [lindex $entry 0]] $corner] - [dict get $means $corner]}
  }]
  puts [format "cts: %s: SRAM clock pins %.1f to %.1f ps from the mean register arrival of %.1f ps" \
    $corner [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] [dict get $means $corner]]
}

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "cts: %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $title $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_clock_latency -corner $corner -digits 1
  }
  report_clock_skew -corner slow -digits 1
  report_clock_skew -hold -corner fast -digits 1
}
report_corners "after the tree"

# Repair setup, then hold at both corners
# Setup keeps a margin for global routing, which read 50 ps worse than
# placement parasitics on the queue outputs.
repair_design

# Repair the scan enable's slew as well, with its case analysis lifted
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 30

# Free the delay cells for hold
# The platform bars every xp cell, the HB delay cells among them. Hold
# repair with buffers alone took twice the cells in the partition and left
# the top's stations 110 ps short at SS. Hold keeps a margin for the few
# picoseconds that flat timing of the top loses against this block alone.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Sign-off read input-port hold (csr_addr into the commit stage's read address)
# 8 ps worse at FF than this repair, which kept 6 ps: the margin is 12.
repair_timing -hold -hold_margin 12

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_corners "after repair"
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_design_area
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
puts "cts: wrote $results_dir/4_cts.odb in [expr {[clock seconds] - $block_start}] s"
