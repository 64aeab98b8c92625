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
# Leaves drive 16 registers at most. With up to 64, the timer put the port
# registers -8 to +40 ps from the mean at SS, where the port budgets allow
# 34 ps; with 16 they stand at -7 to +28 ps and the mean is 10 ps earlier.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -max_skew 40 -sink_clustering_size 16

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

# Core M5 straps, as {supply xMin xMax yMin yMax} in database units
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list $supply [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Find the middle of the nearest VDD and VSS strap pair that crosses height y
# beside an SRAM edge, clear of its halo, to the west (step -1) or east (1)
proc strap_pair_beside {edge step y} {
  global straps sram_halo
  set clear [expr {$edge + $step * [ord::microns_to_dbu $sram_halo]}]
  set nearest {}
  foreach supply {VDD VSS} {
    set best ""
    foreach strap $straps {
      lassign $strap name x_min x_max y_min y_max
      if {$name ne $supply || $y < $y_min || $y > $y_max} {
        continue
      }
      if {$step * ($x_min - $clear) < 0 || $step * ($x_max - $clear) < 0} {
        continue
      }
      set distance [expr {abs(($x_min + $x_max) / 2 - $edge)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x_min $x_max]
      }
    }
    if {$best eq "" || [lindex $best 0] > [ord::microns_to_dbu 8]} {
      error "cts: no $supply strap within 8 um of the SRAM edge at [ord::dbu_to_microns $edge] um"
    }
    lappend nearest {*}[lrange $best 1 2]
  }
  expr {([tcl::mathfunc::min {*}$nearest] + [tcl::mathfunc::max {*}$nearest]) / 2}
}

# Add a buffer for each SRAM clock pin
# Each buffer stands on the strap pair nearest its pin. The row segments
# beside an SRAM reach the grid only through the straps in the channel, and a
# clock buffer at the open end of a segment, 4 um from them, drew its current
# through the thin rails (1.72% drop in run pr8).
set buffer_width [$pin_buffer getWidth]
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
  if {[$pin_box xCenter] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xCenter]} {
    set middle [strap_pair_beside [$sram_box xMin] -1 [$pin_box yCenter]]
  } else {
    set middle [strap_pair_beside [$sram_box xMax] 1 [$pin_box yCenter]]
  }
  $buffer setLocation [expr {round($middle - $buffer_width / 2.0)}] [$pin_box yCenter]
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
set feeds [lmap result $results {lindex [lsort -real -index 0 $result] 0 1}]
connect_feeds $buffers $feeds
estimate_parasitics -placement

# Measure the SRAM clock lags of one set of feeds
proc sram_lags {buffers feeds} {
  global mean
  connect_feeds $buffers $feeds
  estimate_parasitics -placement
  lmap entry $buffers {
    expr {[pin_arrival [pin_of [lindex $entry 1]] slow] - $mean}
  }
}

proc worst_lag {lags} {
  tcl::mathfunc::max {*}[lmap lag $lags {expr {abs($lag)}}]
}

# Compare two sets of lags by the worst, then by the sum
proc lags_better {lags than} {
  set worst [worst_lag $lags]
  set than_worst [worst_lag $than]
  if {abs($worst - $than_worst) > 0.5} {
    return [expr {$worst < $than_worst}]
  }
  set sum [tcl::mathop::+ {*}[lmap lag $lags {expr {abs($lag)}}]]
  set than_sum [tcl::mathop::+ {*}[lmap lag $than {expr {abs($lag)}}]]
  expr {$sum < $than_sum - 0.5}
}

# Refine the mixed choice against its own measurement
# Pins that picked the same net in different trials load it together, so the
# mix can come out later than any one trial. Move the pin farthest from the
# mean to whichever of its nets measures best with the others in place, and
# go on to the next pin when no net helps, until every pin is within 25 ps.
set lags [sram_lags $buffers $feeds]
set worst [worst_lag $lags]
puts [format "cts: mixed choice, SRAM clock pins %.1f to %.1f ps from the mean" \
  [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
set settled {}
for {set move 0} {$move < 24 && $worst > 25.0} {incr move} {
  set order {}
  set index 0
  foreach lag $lags {
    lappend order [list [expr {abs($lag)}] $index]
    incr index
  }
  set order [lsort -real -decreasing -index 0 $order]
  set pin -1
  foreach item $order {
    if {[lindex $item 1] ni $settled} {
      set pin [lindex $item 1]
      break
    }
  }
  if {$pin < 0} {
    break
  }
  set best_feeds $feeds
  set best_lags $lags
  foreach candidate [lindex $ranked $pin] {
    if {$candidate eq [lindex $feeds $pin]} {
      continue
    }
    set trial_feeds [lreplace $feeds $pin $pin $candidate]
    set trial_lags [sram_lags $buffers $trial_feeds]
    if {[lags_better $trial_lags $best_lags]} {
      set best_feeds $trial_feeds
      set best_lags $trial_lags
    }
  }
  if {$best_feeds eq $feeds} {
    lappend settled $pin
  }
  set feeds $best_feeds
  set lags $best_lags
  set worst [worst_lag $lags]
}
connect_feeds $buffers $feeds
estimate_parasitics -placement
puts [format "cts: refined choice, SRAM clock pins %.1f to %.1f ps from the mean" \
  [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]

# Report the SRAM clock arrivals against the registers' mean
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival core_clk $corner]
  set lags [lmap entry $sram_clocks {
    expr {[pin_arrival [pin_of [lindex $entry 0]] $corner] - [dict get $means $corner]}
  }]
  puts [format "cts: %s: SRAM clock pins %.1f to %.1f ps from the mean register arrival of %.1f ps" \
    $corner [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] [dict get $means $corner]]
}

# Registers on port paths
# The port budgets count from the registers' mean clock arrival, and
# sign-off holds these registers within 34 ps of it at every corner.
set budget_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] {^(scan_.*|ft_in.*)$}]
set budget_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^(scan_.*|ft_out.*)$}]
set port_registers {}
foreach cell [concat [get_fanout -from [get_ports $budget_inputs] -endpoints_only -only_cells] \
                [get_fanin -to [get_ports $budget_outputs] -startpoints_only -only_cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" &&
      ![string match ICG* [[$inst getMaster] getName]]} {
    dict set port_registers [$inst getName] $inst
  }
}
puts "cts: [dict size $port_registers] registers on port paths"

# Lag of each port register behind the mean arrival at SS, worst first
proc port_lags {} {
  global port_registers
  set mean [mean_clock_arrival core_clk slow]
  set lags {}
  dict for {name inst} $port_registers {
    lappend lags [list [expr {[pin_arrival [pin_of [$inst findITerm CLK]] slow] - $mean}] $inst]
  }
  lsort -real -decreasing -index 0 [lmap lag $lags {linsert $lag 0 [expr {abs([lindex $lag 0])}]}]
}

# Net at the head of a clock domain: the clock port's net or a gate's output
proc domain_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Find the tree nets of a clock domain within reach of a place, as
# {error net} for an arrival goal there, best first
# Only buffers' nets count: a clock gate's output is too weak for more
# loads. Nets of the SRAM buffers and those in the skip list are left out.
proc feeds_near {root location goal skip} {
  global domain_nets rebalance_reach wire_delay
  set root_name [$root getName]
  if {![info exists domain_nets($root_name)]} {
    set domain_nets($root_name) [tree_nets $root]
  }
  lassign $location x y
  set scored {}
  foreach candidate $domain_nets($root_name) {
    lassign $candidate net net_location arrival
    set driver [$net getFirstOutput]
    if {$net in $skip || [string match clknet_sram_* [$net getName]] ||
        $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign $net_location net_x net_y
    set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    if {$distance <= $rebalance_reach} {
      lappend scored [list [expr {abs($arrival + $wire_delay * $distance - $goal)}] $net]
    }
  }
  lsort -real -index 0 $scored
}

# Rebalance the port registers that lie off the mean
# The tree builder balances its own estimate, and the timer put the skid
# registers of the queue outputs up to 40 ps late at SS, behind leaf
# buffers fed by overloaded nets. A leaf buffer whose port registers lie
# more than rebalance_band from the mean is fed from the tree net of the
# same clock domain that brings them nearest to it. A port register still
# off the mean then moves to the nearest fitting tree net itself. A net
# takes few such moves, so that its other loads hardly slow.
set rebalance_band 12.0
set rebalance_reach 30
set moves_per_net 4
array unset taken
for {set pass 1} {$pass <= 3} {incr pass} {
  set mean [mean_clock_arrival core_clk slow]
  set lags [port_lags]
  puts [format "cts: rebalance pass %d: port registers %+.1f to %+.1f ps from the mean of %.1f ps at SS" $pass \
    [tcl::mathfunc::min {*}[lmap lag $lags {lindex $lag 1}]] [tcl::mathfunc::max {*}[lmap lag $lags {lindex $lag 1}]] $mean]
  array unset domain_nets

  # Gather the lags of each leaf buffer's port registers
  array unset leaf_lags
  foreach lag $lags {
    lassign $lag distance_from_mean offset inst
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaf_lags([[$driver getInst] getName]) $offset
    }
  }

  # Feed the leaf buffers afresh
  set refed 0
  foreach name [array names leaf_lags] {
    set latest [tcl::mathfunc::max {*}$leaf_lags($name)]
    set earliest [tcl::mathfunc::min {*}$leaf_lags($name)]
    if {abs($latest) <= $rebalance_band && abs($earliest) <= $rebalance_band} {
      continue
    }
    set shift [expr {$latest > $rebalance_band ? min($latest, $earliest + $rebalance_band) :
                                                 max($earliest, $latest - $rebalance_band)}]
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set goal [expr {[pin_arrival [pin_of $input] slow] - $shift}]
    set below [lmap entry [tree_nets [[$leaf findITerm Y] getNet]] {lindex $entry 0}]
    lappend below [$input getNet]
    set best ""
    foreach fit [feeds_near [domain_root [$input getNet]] [$leaf getLocation] $goal $below] {
      if {![info exists taken([lindex $fit 1])] || $taken([lindex $fit 1]) < $moves_per_net} {
        set best $fit
        break
      }
    }
    if {$best eq "" || [lindex $best 0] >= abs($shift) - 5} {
      continue
    }
    $input disconnect
    $input connect [lindex $best 1]
    incr taken([lindex $best 1])
    incr refed
  }
  estimate_parasitics -placement
  array unset domain_nets

  # Move the port registers that are still off the mean
  set moved 0
  foreach lag [port_lags] {
    lassign $lag distance_from_mean offset inst
    if {$distance_from_mean <= $rebalance_band} {
      break
    }
    set clock_pin [$inst findITerm CLK]
    set best ""
    foreach fit [feeds_near [domain_root [$clock_pin getNet]] [$inst getLocation] $mean [list [$clock_pin getNet]]] {
      if {![info exists taken([lindex $fit 1])] || $taken([lindex $fit 1]) < $moves_per_net} {
        set best $fit
        break
      }
    }
    if {$best eq "" || [lindex $best 0] >= $distance_from_mean - 5} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    incr taken([lindex $best 1])
    incr moved
  }
  estimate_parasitics -placement
  puts "cts: rebalance pass $pass fed $refed leaf buffers afresh and moved $moved port registers"
  if {$refed + $moved == 0} {
    break
  }
}
set lags [port_lags]
puts [format "cts: port registers %+.1f to %+.1f ps from the mean at SS after rebalancing" \
  [tcl::mathfunc::min {*}[lmap lag $lags {lindex $lag 1}]] [tcl::mathfunc::max {*}[lmap lag $lags {lindex $lag 1}]]]

# Pull the late launch registers of the queues' slot-buffer gates to the mean
# These clock gates sit about 110 ps ahead of the leaves, so each picosecond
# that a register in their enable cone lags comes off the enable path. The
# write-data queue's fetch position was 95 ps late at SS after the tree and
# led every setup miss at global route (run pr13).
set gate_enables [get_pins {u_*_queue.g_buffer_row*.u_icg/ENA}]
if {[llength $gate_enables] == 0} {
  error "cts: no slot-buffer gate enables found"
}
set launch_registers {}
foreach cell [get_fanin -to $gate_enables -startpoints_only -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" &&
      ![string match ICG* [[$inst getMaster] getName]]} {
    lappend launch_registers $inst
  }
}
set mean [mean_clock_arrival core_clk slow]
set launch_lags [lmap inst $launch_registers {
  expr {[pin_arrival [pin_of [$inst findITerm CLK]] slow] - $mean}
}]
puts [format "cts: %d launch registers of the slot-buffer gates, %+.1f to %+.1f ps from the mean at SS" \
  [llength $launch_registers] [tcl::mathfunc::min {*}$launch_lags] [tcl::mathfunc::max {*}$launch_lags]]
array unset domain_nets
set pulled 0
foreach inst $launch_registers lag $launch_lags {
  if {$lag <= $rebalance_band} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set best ""
  foreach fit [feeds_near [domain_root [$clock_pin getNet]] [$inst getLocation] $mean [list [$clock_pin getNet]]] {
    if {![info exists taken([lindex $fit 1])] || $taken([lindex $fit 1]) < $moves_per_net} {
      set best $fit
      break
    }
  }
  if {$best eq "" || [lindex $best 0] >= $lag - 5} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  incr taken([lindex $best 1])
  incr pulled
}
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set launch_lags [lmap inst $launch_registers {
  expr {[pin_arrival [pin_of [$inst findITerm CLK]] slow] - $mean}
}]
puts [format "cts: pulled %d of them, now %+.1f to %+.1f ps from the mean at SS" \
  $pulled [tcl::mathfunc::min {*}$launch_lags] [tcl::mathfunc::max {*}$launch_lags]]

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
