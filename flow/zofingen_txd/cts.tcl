# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
set block_start [clock seconds]

# Load the placed design at the slow and the fast corner
# The MAC and the partition have a view a corner, the banks one for all.
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] [string map {_ss.lib _ff.lib} $macro_libs]] {
  read_liberty -corner fast $lib
}
read_db $results_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

proc instances_of {block master_name} {
  lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}
  }
}
set mac [lindex [instances_of $block $mac_master] 0]
set partitions [instances_of $block $partition_master]

# Take the bank clock pins off the clock
# The tree builder would put them on a tree of their own, clocked well ahead
# of the registers. They go back onto the register tree once it is built.
set bank_clocks {}
foreach inst [instances_of $block $bank_master] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend bank_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $bank_clocks] bank clock pins taken off the tree"

# Take the clock pins of stations 1 and 2 off the tree as well
# They get a tree of their own ahead of the registers, built below.
set station_clocks {}
foreach station $early_stations {
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "$station.*" $name] && [[$inst getMaster] isSequential]} {
      set iterm [$inst findITerm CLK]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "cts: $name has no clock"
      }
      lappend station_clocks [list $iterm [$net getName] $station]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $station_clocks] station clock pins taken off the tree"



# Build the trees
# Clock wires are estimated on M5, where the trees are routed, in place of
# the platform's average over all layers, which is 2.7 times as resistive.
# The partition and MAC views carry their internal insertion, and the
# builder balances the largest that a view gives against the top registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -max_skew 40

# Time with the built trees
# The SDC places the port budgets at the registers' mean clock arrival once
# the trees exist.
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

# Nets of the tree ahead of any clock gate, with their pins' places, the
# arrival at their drivers and the drivers' places
proc tree_nets {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set places [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
      lappend nets [list $net $places [pin_arrival [pin_of $driver] slow] [[$driver getInst] getLocation]]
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

# Distance in microns from a point to the nearest of a net's pins
# The station root taps the net wherever its wire passes, so a net that
# runs from a far driver to a pin beside the root counts as near. Measured
# from the driver, the MAC clock pin's own feed, 41 um long, fell beyond
# the reach, and stations 1 and 2 were clocked 24 ps after their aim
# (runs tr17 and tr18), which cost their words from the MAC 15 ps of hold.
proc nearest_pin {places x y} {
  tcl::mathfunc::min {*}[lmap place $places {
    lassign $place pin_x pin_y
    ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  }]
}

# Bring a clock pin's arrival at SS into a window, in ps
# An early pin gets a delay buffer ahead of it, about 17 ps at a time; a
# late one is moved a level up the tree, and a buffer left without loads is
# removed. Where one step crosses the whole window the pin stays on its
# late side, since the steps would otherwise undo each other.
proc steer_pin {iterm low high name} {
  set pin [pin_of $iterm]
  set last ""
  for {set step 0} {$step < 10} {incr step} {
    set arrival [pin_arrival $pin slow]
    puts [format "cts: %s at %.1f ps, window %.1f to %.1f ps" [get_full_name $pin] $arrival $low $high]
    if {$arrival >= $low && $arrival <= $high || ($last eq "delay" && $arrival > $high)} {
      return
    }
    if {$arrival < $low} {
      set last delay
      set upstream [[[$iterm getNet] getFirstOutput] getInst]
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx4f_ASAP7_75t_L \
        -buffer_name ${name}_delay -net_name $name

      # Stand the delay buffer beside the cell that now drives it, in its region
      set delay [[[$iterm getNet] getFirstOutput] getInst]
      $delay setLocation {*}[$upstream getLocation]
      if {[$upstream getRegion] ne "NULL"} {
        [$upstream getRegion] addInst $delay
      }
    } else {
      set last up
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        error "cts: [get_full_name $pin] is late and its driver [$driver getName] is no buffer"
      }
      set upper [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
    estimate_parasitics -placement
  }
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

# Hang each bank clock pin on the register tree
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
foreach entry $bank_clocks {
  lassign $entry iterm net_name
  set buffer [odb::dbInst_create $block $pin_buffer clkbuf_bank_$index]
  set net [odb::dbNet_create $block clknet_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set bank_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  lassign [lmap side $bank_halo {ord::microns_to_dbu $side}] west_halo - east_halo
  set clearance [ord::microns_to_dbu 0.3]
  if {[$pin_box xCenter] - [$bank_box xMin] < [$bank_box xMax] - [$pin_box xCenter]} {
    set x [expr {[$bank_box xMin] - $west_halo - $clearance - [$pin_buffer getWidth]}]
  } else {
    set x [expr {[$bank_box xMax] + $east_halo + $clearance}]
  }
  $buffer setLocation $x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED

  # Join the window region that the buffer stands in
  # Outside its region the legalizer took each buffer up to the channel's
  # foot, 43 um from the lower bank's pin (tr18 and tr19's first tries).
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= [$pin_box yCenter] && [$box yMax] >= [$pin_box yCenter]} {
        $region addInst $buffer
      }
    }
  }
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
    lassign $candidate net places arrival driver_place
    lassign $driver_place x y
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
  puts [format "cts: trial %d, bank clock pins %.1f to %.1f ps from the mean register arrival of %.1f ps at SS" \
    [expr {$trial + 1}] [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] $mean]
  set results [lmap result $results lag $lags feed $feeds {
    linsert $result end [list [expr {abs($lag)}] $feed]
  }]
}
connect_feeds $buffers [lmap result $results {lindex [lsort -real -index 0 $result] 0 1}]
estimate_parasitics -placement

# Steer each bank clock pin to within 6 ps before and 12 ps after the mean
# The best of the four nets left the banks 38 ps early to 57 ps late in
# tr19's first tries, and an early bank takes its time from the window
# pairs' paths into it, the top's largest setup class.
foreach entry $bank_clocks {
  steer_pin [lindex $entry 0] [expr {$mean - 6.0}] [expr {$mean + 12.0}] bank_clock
}

# Pull the late launch registers of the banks' inputs up the tree
# The bank pins sit at the mean, so a register that lags it takes its lag
# from the window pairs' paths into the banks, 15 logic levels long. In tr24
# the worst setup path of the top started at a location register 59 ps late
# at SS. A register more than 20 ps late moves a level up the tree, at most
# four to a net so that the net's other loads hardly slow.
set bank_inputs {}
foreach entry $bank_clocks {
  foreach iterm [[[lindex $entry 0] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne [lindex $entry 0]} {
      lappend bank_inputs [pin_of $iterm]
    }
  }
}
set launch_registers {}
foreach cell [get_fanin -to $bank_inputs -startpoints_only -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" &&
      ![string match ICG* [[$inst getMaster] getName]]} {
    lappend launch_registers $inst
  }
}
proc launch_lags {registers mean} {
  lmap inst $registers {expr {[pin_arrival [pin_of [$inst findITerm CLK]] slow] - $mean}}
}
set lags [launch_lags $launch_registers $mean]
puts [format "cts: %d launch registers of the bank inputs, %+.1f to %+.1f ps from the mean at SS" \
  [llength $launch_registers] [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
array unset pulled_to
set pulled 0
foreach inst $launch_registers lag $lags {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [[$net getFirstOutput] getInst]
  if {$lag <= 20.0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set upper [[$driver findITerm A] getNet]
  if {[info exists pulled_to([$upper getName])] && $pulled_to([$upper getName]) >= 4} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  incr pulled_to([$upper getName])
  incr pulled
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement
set lags [launch_lags $launch_registers $mean]
puts [format "cts: moved %d of them a level up, now %+.1f to %+.1f ps from the mean at SS" \
  $pulled [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]

# Report the bank clock arrivals against the registers' mean
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival core_clk $corner]
  set lags [lmap entry $bank_clocks {
    expr {[pin_arrival [pin_of [lindex $entry 0]] $corner] - [dict get $means $corner]}
  }]
  puts [format "cts: %s: bank clock pins %.1f to %.1f ps from the mean register arrival of %.1f ps" \
    $corner [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] [dict get $means $corner]]
}

# Set the MAC clock pin about 120 ps ahead of the mean register arrival
# The MAC flops then stand 80 ps behind the registers at SS, and its outputs
# (90 to 230 ps after its pin) reach the stations with most of the cycle
# left. The lead is kept under 140 ps because the outputs may change 90 ps
# after the pin at SS as well: stations 1 and 2 must then be clocked no later
# than about 52 ps after the pin for hold, and no earlier than about 60 ps
# before the mean, since their words reach the partitions a clock-to-output
# and an inverter later and the partitions hold their inputs from the mean.
# With the planned 150 ps lead that window closes. The lead grows where the
# MAC's 200 ps inside would otherwise put its flops past the 640 ps
# insertion cap, less 8 ps for routing. A pin that the tree reached too
# early gets delay buffers ahead of it, about 17 ps each, so the window is
# 18 ps wide; at 12 ps the pin went to and fro between two buffers (tr19).
# One reached too late is moved a level up the tree.
set mac_pin [get_pins [$mac getName]/clk]
set mean [dict get $means slow]
set mac_lead [expr {max($mac_clock_lead, $mean + 200.0 - (640.0 - 8.0))}]
set mac_tolerance 18
puts [format "cts: MAC clock lead aimed at %.1f ps" $mac_lead]
steer_pin [$mac findITerm clk] [expr {$mean - $mac_lead - $mac_tolerance}] [expr {$mean - $mac_lead}] mac_clock
puts [format "cts: MAC clock lead %.1f ps" [expr {$mean - [pin_arrival $mac_pin slow]}]]

# Clock stations 1 and 2 a fixed time after the MAC clock pin
# Each station's registers are split by position into groups, each behind a
# leaf buffer in the middle of the channel; one root buffer at the MAC clock
# pin drives the leaves. The root hangs on the tree net that, with the two
# buffers and the wire to it, promises to come nearest to the aim; the four
# best nets are tried in turn and the one measured nearest is kept.
set mac_arrival [pin_arrival $mac_pin slow]
set station_aim [expr {$mac_arrival + $station_clock_after_mac}]
puts [format "cts: stations 1 and 2 aimed at %.1f ps, %.1f ps after the MAC clock pin" \
  $station_aim $station_clock_after_mac]
set leaf_master [[ord::get_db] findMaster $station_leaf_buffer]
set root_master [[ord::get_db] findMaster $station_root_buffer]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [lmap value $station_rows {ord::microns_to_dbu $value}] low high
  if {[$box yMin] >= $low && [$box yMax] <= $high} {
    lappend rows [$box yMin]
  }
}
set rows [lsort -integer -unique $rows]
set middle_row [lindex $rows [expr {[llength $rows] / 2}]]
set station_root [odb::dbInst_create $block $root_master clkbuf_station_root]
set station_spine [odb::dbNet_create $block clknet_station_spine]
$station_spine setSigType CLOCK
[$station_root findITerm Y] connect $station_spine
set mac_box [[$mac findITerm clk] getBBox]
$station_root setLocation [$mac_box xCenter] $middle_row
$station_root setPlacementStatus PLACED
set leaf_index 0
foreach station $early_stations {
  set pins [lmap entry $station_clocks {
    expr {[lindex $entry 2] eq $station ? [lindex $entry 0] : [continue]}
  }]
  set pins [lmap pin $pins {list [lindex [[$pin getInst] getLocation] 0] $pin}]
  set pins [lsort -integer -index 0 $pins]
  set groups [expr {int(ceil([llength $pins] / double($station_leaf_fanout)))}]
  set size [expr {int(ceil([llength $pins] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set xs [lmap member $members {lindex $member 0}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_station_$leaf_index]
    set net [odb::dbNet_create $block clknet_station_$leaf_index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $station_spine
    [$leaf findITerm Y] connect $net
    foreach member $members {
      [lindex $member 1] connect $net
    }
    $leaf setLocation $x $middle_row
    $leaf setPlacementStatus PLACED
    incr leaf_index
  }
}
puts "cts: stations 1 and 2 behind $leaf_index leaf buffers and one root buffer"

# Rank the tree nets by the arrival that they promise at the registers
set root_input [$station_root findITerm A]
lassign [$station_root getLocation] root_x root_y
set scored {}
foreach candidate [tree_nets [$block findNet [lindex $station_clocks 0 1]]] {
  lassign $candidate net places arrival
  set distance [nearest_pin $places $root_x $root_y]
  set error [expr {abs($arrival + $station_buffer_delay + $wire_delay * $distance - $station_aim)}]
  if {$distance > $reach} {
    set error [expr {$error + 1000 + $distance}]
  }
  lappend scored [list $error $net]
}
set choices [lmap item [lrange [lsort -real -index 0 $scored] 0 3] {lindex $item 1}]
proc station_arrivals {} {
  set arrivals {}
  foreach entry $::station_clocks {
    lappend arrivals [pin_arrival [pin_of [lindex $entry 0]] slow]
  }
  return $arrivals
}
set tried {}
foreach net $choices {
  if {[$root_input getNet] ne "NULL"} {
    $root_input disconnect
  }
  $root_input connect $net
  estimate_parasitics -placement
  set arrivals [station_arrivals]
  set station_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: station root on %s: %.1f to %.1f ps, mean %.1f ps" [$net getName] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $station_mean]
  lappend tried [list [expr {abs($station_mean - $station_aim)}] $net]
}
set best [lindex [lsort -real -index 0 $tried] 0 1]
$root_input disconnect
$root_input connect $best
global_connect
estimate_parasitics -placement
foreach corner {slow fast} {
  set arrivals [lmap entry $station_clocks {pin_arrival [pin_of [lindex $entry 0]] $corner}]
  puts [format "cts: %s: stations 1 and 2 clocked %.1f to %.1f ps, MAC clock pin %.1f ps, mean register arrival %.1f ps" \
    $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [pin_arrival $mac_pin $corner] [mean_clock_arrival core_clk $corner]]
}

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "cts: %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $title $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_clock_latency -include_internal_latency -corner $corner -digits 1
  }
  report_clock_skew -include_internal_latency -corner slow -digits 1
  report_clock_skew -hold -include_internal_latency -corner fast -digits 1
}
report_corners "after the tree"

# Repair setup, then hold at both corners
repair_design

# Repair the scan enable's slew as well, with its case analysis lifted
# Its tree's upper nets span the die, and routing around the crowded
# corners added up to 0.6 ns of slew to them after placement (run tr13), so
# they are repaired with a margin.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup
repair_timing -setup -setup_margin 0

# No hold delay on the receive words of ports 1 and 2 from the MAC
# With the stations at the mean, their delay cells (about 2,600 at SS) filled
# the channel over the MAC until global routing failed there. Clocked after
# the MAC pin as above, the words meet hold by the clock's aim; a miss is
# reported here and listed. Their words to the partitions take delay cells
# at FF, where the tree's lead shrinks.
set station_words [get_pins {u_mac/rx1_* u_mac/rx2_*}]
set station_inputs [get_pins -of_objects [get_nets -of_objects $station_words] -filter "direction == input"]
set station_hold [tcl::mathfunc::min {*}[lmap pin $station_inputs {get_property $pin slack_min}]]
puts [format "cts: worst hold slack of the receive words of ports 1 and 2: %.1f ps" $station_hold]
set_dont_touch [get_nets -of_objects $station_words]

# Free the delay cells for hold
# The platform bars every xp cell, the HB delay cells among them. Hold
# repair with buffers alone took twice the cells in the partition and left
# the top's stations 110 ps short at SS. The MAC switches its outputs 90 ps
# after its clock pin at every corner, so the receive words need delay cells
# at both corners. The fabric outputs are held 140 ps past the edge at every
# corner as well. Together they passed the default cap of 20% new buffers.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 0 -max_buffer_percent 40

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
report_corners "after repair"
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  puts [format "cts: %s: mean register arrival %.1f ps, MAC clock pin %.1f ps" \
    $corner $mean [pin_arrival $mac_pin $corner]]
  foreach inst $partitions {
    puts [format "cts: %s: %s clock pin %.1f ps" $corner [$inst getName] \
      [pin_arrival [get_pins [$inst getName]/core_clk] $corner]]
  }
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_design_area
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
puts "cts: wrote $results_dir/4_cts.odb in [expr {[clock seconds] - $block_start}] s"
