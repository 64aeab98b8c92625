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

# Take the partitions' and the MAC's clock pins off as well
# They hang on the trunk built below, at the arrivals of the clock budget.
set clock_port_net [[$block findBTerm core_clk] getNet]
set block_clocks {}
foreach inst [concat $partitions [list $mac]] {
  set pin_name [expr {$inst eq $mac ? "clk" : "core_clk"}]
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lappend block_clocks $iterm
}
puts "cts: [llength $block_clocks] partition and MAC clock pins taken off the tree"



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
      set name [$inst getName]
      if {[string match clkbuf_trunk_* $name] || [string match clkbuf_tap_* $name] || [string match *_pad_* $name]} {
        continue
      }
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

# Clock arrival at a set of pins: mean, earliest and latest, in ps
proc arrivals_of {pins corner} {
  set values [lmap pin $pins {
    expr {[catch {pin_arrival $pin $corner} arrival] ? [continue] : $arrival}
  }]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Clock pins of the top's own registers, every eighth that the tree reaches
proc top_register_pins {block} {
  set pins {}
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [incr index] % 8 != 0} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [pin_of $iterm]
    }
  }
  return $pins
}

# Delay a pin by buffers ahead of it until it comes within tolerance of an aim
# Each buffer adds about 20 ps at SS. A pin already later than its aim is
# left as it is and reported.
proc pad_to {pin aim tolerance master prefix} {
  set count 0
  while {1} {
    set arrival [pin_arrival $pin slow]
    if {$arrival >= $aim - $tolerance || $count == 30} {
      break
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $master \
      -buffer_name ${prefix}_pad_$count -net_name ${prefix}_padded_$count
    lappend ::pad_buffers ${prefix}_pad_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "cts: %s at %.1f ps, aim %.1f ps, %d delay buffers" [get_full_name $pin] $arrival $aim $count]
  return $arrival
}
set pad_buffers {}

# Build the partition clock trunk
# Buffers stand every trunk_hop um along the partitions' south edges, with a
# node under each partition's clock pin. No buffer stands over the MAC: the
# trunk crosses the channel there as one wire. Each node drives a tap buffer
# beside its partition's clock pin.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set tap_master [[ord::get_db] findMaster $trunk_tap_buffer]
lassign [lmap value $channel_region {ord::microns_to_dbu $value}] channel_x0 - channel_x1 -
set trunk_row [ord::microns_to_dbu $trunk_y]
set hop [ord::microns_to_dbu $trunk_hop]
set taps [lsort -integer -index 0 [lmap inst $partitions {
  list [[[$inst findITerm core_clk] getBBox] xCenter] $inst
}]]
lassign [[$block findBTerm core_clk] getFirstPinLocation] - from_x from_y
set driver_net $clock_port_net
set nodes 0
set trunk_nodes {}
foreach tap $taps {
  lassign $tap tap_x inst
  set stops [list $tap_x]
  set x [expr {$tap_x - $hop}]
  while {$x > $from_x + $hop / 2} {
    if {$x <= $channel_x0 || $x >= $channel_x1} {
      set stops [linsert $stops 0 $x]
    }
    set x [expr {$x - $hop}]
  }
  if {$tap_x > $channel_x1 && $from_x < $channel_x0} {
    set stops [lsort -integer -unique [concat $stops [list $channel_x0 $channel_x1]]]
    set stops [lmap stop $stops {expr {$stop > $from_x ? $stop : [continue]}}]
  }
  foreach x $stops {
    set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$nodes]
    set net [odb::dbNet_create $block clknet_trunk_$nodes]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    set place_x [expr {$x <= $channel_x0 ? $x - [$trunk_master getWidth] : $x}]
    $buffer setLocation $place_x $trunk_row
    $buffer setPlacementStatus PLACED
    lappend trunk_nodes $buffer
    set driver_net $net
    incr nodes
  }
  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_[$inst getName]]
  set tap_net [odb::dbNet_create $block clknet_tap_[$inst getName]]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $driver_net
  [$tap findITerm Y] connect $tap_net
  [$inst findITerm core_clk] connect $tap_net
  $tap setLocation $tap_x [expr {$trunk_row + [$tap_master getHeight]}]
  $tap setPlacementStatus PLACED
  set from_x $tap_x
}
global_connect
estimate_parasitics -placement
puts "cts: partition trunk of $nodes buffers and [llength $taps] taps"

# Pad the early partition clock pins to the latest
set partition_pins [lmap inst $partitions {get_pins [$inst getName]/core_clk}]
lassign [arrivals_of $partition_pins slow] - earliest latest
puts [format "cts: partition clock pins %.1f to %.1f ps before padding" $earliest $latest]
foreach pin $partition_pins {
  set name [string map {/ _} [get_full_name $pin]]
  pad_to $pin $latest $partition_pin_tolerance $trunk_pad_buffer $name
}

# Place the top's registers at their budget from the partition pins
# The tree built above sets the top's mean. Where it comes early, delay
# buffers go ahead of the tree's root; where late, all four partition pins
# are padded alike.
set register_pins [top_register_pins $block]
for {set round 0} {$round < 3} {incr round} {
  lassign [arrivals_of $partition_pins slow] partition_arrival
  lassign [arrivals_of $register_pins slow] top_mean top_min top_max
  set error [expr {$top_mean - ($partition_arrival + $top_after_partition)}]
  puts [format "cts: round %d: partition pins %.1f ps, top registers %.1f to %.1f ps, mean %.1f ps (%+.1f ps from the budget)" \
    $round $partition_arrival $top_min $top_max $top_mean $error]
  if {abs($error) <= 10} {
    break
  }
  if {$error < 0} {
    set roots [lmap iterm [$clock_port_net getITerms] {
      set inst [$iterm getInst]
      expr {[string match clkbuf_trunk_* [$inst getName]] || ![$iterm isInputSignal] ? [continue] : [pin_of $iterm]}
    }]
    foreach root $roots {
      set name [string map {/ _} [get_full_name $root]]
      pad_to $root [expr {[pin_arrival $root slow] - $error}] 10 $trunk_pad_buffer tree_$round
    }
  } else {
    foreach pin $partition_pins {
      set name [string map {/ _} [get_full_name $pin]]
      pad_to $pin [expr {$partition_arrival + $error}] $partition_pin_tolerance $trunk_pad_buffer ${name}_$round
    }
  }
}
lassign [arrivals_of $partition_pins slow] partition_arrival partition_min partition_max
puts [format "cts: budget base A: partition clock pins %.1f to %.1f ps at SS" $partition_min $partition_max]

# Hang each bank clock pin on the register tree
# Each pin gets a buffer of its own beside it, fed from a tree net ahead of
# any clock gate. The four nets whose arrival, plus the buffer and the wire
# to it, promise to come nearest to the registers' mean arrival at SS are
# tried in turn, and the one measured nearest is kept. Nets that end over
# 40 um away come last, because the wire to them grows slow quickly. Only
# buffers are followed, so the polarity is kept.
set mean [lindex [arrivals_of $register_pins slow] 0]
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
  set offset [ord::microns_to_dbu 1.5]
  if {[$pin_box xCenter] - [$bank_box xMin] < [$bank_box xMax] - [$pin_box xCenter]} {
    set x [expr {[$bank_box xMin] - $offset}]
  } else {
    set x [expr {[$bank_box xMax] + $offset}]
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
  puts [format "cts: trial %d, bank clock pins %.1f to %.1f ps from the mean register arrival of %.1f ps at SS" \
    [expr {$trial + 1}] [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] $mean]
  set results [lmap result $results lag $lags feed $feeds {
    linsert $result end [list [expr {abs($lag)}] $feed]
  }]
}
connect_feeds $buffers [lmap result $results {lindex [lsort -real -index 0 $result] 0 1}]
estimate_parasitics -placement

# Report the bank clock arrivals against the registers' mean
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival core_clk $corner]
  set lags [lmap entry $bank_clocks {
    expr {[pin_arrival [pin_of [lindex $entry 0]] $corner] - [dict get $means $corner]}
  }]
  puts [format "cts: %s: bank clock pins %.1f to %.1f ps from the mean register arrival of %.1f ps" \
    $corner [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] [dict get $means $corner]]
}

# Clock the MAC at its budget
# A root buffer beside the MAC clock pin hangs on the trunk node nearest to
# it, and delay buffers ahead of the pin bring it to A + mac_after_partition.
set mac_pin [get_pins [$mac getName]/clk]
set mac_box [[$mac findITerm clk] getBBox]
set nearest [lindex [lsort -integer -index 0 [lmap node $trunk_nodes {
  list [expr {abs([lindex [$node getLocation] 0] - [$mac_box xCenter])}] $node
}]] 0 1]
set mac_root [odb::dbInst_create $block $tap_master clkbuf_mac_root]
set mac_net [odb::dbNet_create $block clknet_mac]
$mac_net setSigType CLOCK
[$mac_root findITerm A] connect [[$nearest findITerm Y] getNet]
[$mac_root findITerm Y] connect $mac_net
[$mac findITerm clk] connect $mac_net
$mac_root setLocation [$mac_box xCenter] [ord::microns_to_dbu [lindex $station_rows 0]]
$mac_root setPlacementStatus PLACED
global_connect
estimate_parasitics -placement
set mac_aim [expr {$partition_arrival + $mac_after_partition}]
set mac_arrival [pad_to $mac_pin $mac_aim 5 $trunk_pad_buffer mac_clock]

# Clock stations 1 and 2 at their budget
# Each station's registers are split by position into groups, each behind a
# leaf buffer in the middle of the channel; one root buffer at the MAC clock
# pin, fed from the MAC's root, drives the leaves, and delay buffers ahead of
# it bring the registers to A + station_after_partition.
set station_aim [expr {$partition_arrival + $station_after_partition}]
puts [format "cts: stations 1 and 2 aimed at %.1f ps, MAC clock pin at %.1f ps" $station_aim $mac_arrival]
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

# Hang the station root on the MAC's root and pad it to the aim
proc station_arrivals {} {
  set arrivals {}
  foreach entry $::station_clocks {
    lappend arrivals [pin_arrival [pin_of [lindex $entry 0]] slow]
  }
  return $arrivals
}
set root_input [$station_root findITerm A]
$root_input connect $mac_net
global_connect
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
  set arrivals [station_arrivals]
  set station_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: stations 1 and 2 at %.1f to %.1f ps, mean %.1f ps, aim %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $station_mean $station_aim]
  if {$station_mean >= $station_aim - 5} {
    break
  }
  set root_pin [pin_of $root_input]
  pad_to $root_pin [expr {[pin_arrival $root_pin slow] + $station_aim - $station_mean}] 5 \
    $trunk_pad_buffer station_clock_$round
}

# Keep the clock buffers of the MAC and the stations in the channel's region
set channel [$block findRegion mac_channel]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_station_* $name] || [string match clkbuf_mac_root $name] ||
      [string match mac_clock_pad_* $name] || [string match station_clock_*_pad_* $name]} {
    $channel addInst $inst
    incr kept
  }
}
puts "cts: $kept clock buffers of the MAC and the stations kept in the channel's region"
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

# Leave the stations of ports 1 and 2 to their budget
# Hold repair would put its delay cells into the channel over the MAC, which
# keeps them out, so the legalizer would move them to the corners. The words
# from the MAC have their delay cells beside the registers, and the words to
# the partitions meet hold by the clock's budget; a miss on either side is
# reported here and listed, and one at the partitions' inputs is mended in
# the partition's input stage.
set station_registers [get_cells -filter "ref_name =~ SDF*" {u_station1.* u_station2.*}]
set station_data [get_pins -of_objects $station_registers -filter "direction == input && name == D"]
set station_outputs [get_nets -of_objects [get_pins -of_objects $station_registers -filter "direction == output"]]
set station_loads [get_pins -of_objects $station_outputs -filter "direction == input"]
set station_nets [concat [get_nets -of_objects $station_data] $station_outputs \
  [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $station_loads] -filter "direction == output"]]]
set worst_in [tcl::mathfunc::min {*}[lmap pin $station_data {get_property $pin slack_min}]]
puts [format "cts: worst hold slack at the data pins of stations 1 and 2: %.1f ps" $worst_in]
set_dont_touch $station_nets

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
source [file join [file dirname [info script]] channel.tcl]
keep_in_channel $block
detailed_placement
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
report_corners "after repair"
# Report the clock budget as built
set station_pins [lmap entry $station_clocks {pin_of [lindex $entry 0]}]
set register_pins [top_register_pins $block]
foreach corner {slow fast} {
  lassign [arrivals_of $partition_pins $corner] - partition_min partition_max
  lassign [arrivals_of $station_pins $corner] - station_min station_max
  lassign [arrivals_of $register_pins $corner] top_mean top_min top_max
  puts [format "cts: %s: budget as built: partition clock pins %.1f to %.1f ps, MAC clock pin %.1f ps, stations 1 and 2 %.1f to %.1f ps, top registers %.1f to %.1f ps (mean %.1f ps)" \
    $corner $partition_min $partition_max [pin_arrival $mac_pin $corner] $station_min $station_max $top_min $top_max $top_mean]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_design_area
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
puts "cts: wrote $results_dir/4_cts.odb in [expr {[clock seconds] - $block_start}] s"
