# Top placement

source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -global -left $pad_left -right $pad_right

# Give the top's clock gates the LVT cell
# Each gate is clocked about 80 ps ahead of its registers, so the setup of
# its enable binds: from the fabric ready inputs, which arrive 410 ps into
# the cycle (tr18: -50.7 ps at SS from fab_ra_ready), and from the
# partitions into the merges' input slots. The LVT gate's setup is about
# 16 ps shorter at SS.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    $inst swapMaster [[ord::get_db] findMaster $fast_clock_gate_master]
    incr swapped
  }
}
puts "place: $swapped clock gates on $fast_clock_gate_master"

# Lay out the receive stations and the feedthrough buffers first
source [file join [file dirname [info script]] stations.tcl]

# Keep other cells out of the channel over the MAC beside stations 1 and 2
# In tr13 the channel held 6,346 cells, of which 2,272 were station
# registers and inverters. The rest were repeaters and hold cells of wires
# between the corners, whose pins and vias took the tracks that those wires
# need to cross bare. Hard blockages cover the channel's rows on both sides
# of the stations' span, so that repair puts its buffers in the corners.
# The feedthrough buffers' rows are left out of the blockages, since fixed
# cells under one count as out of their rows, and an exclusive region holds
# the buffers there instead.
set block [ord::get_db_block]
set station_boxes [lmap inst $station_cells {
  set name [string map {\\ ""} [$inst getName]]
  set early 0
  foreach station $early_stations {
    if {[string match "$station.*" $name]} {
      set early 1
    }
  }
  expr {$early ? [$inst getBBox] : [continue]}
}]
set span_low [tcl::mathfunc::min {*}[lmap box $station_boxes {$box xMin}]]
set span_high [tcl::mathfunc::max {*}[lmap box $station_boxes {$box xMax}]]
set gap [ord::microns_to_dbu $channel_station_gap]

# Box of each port's feedthrough buffers, in their own region
set feed_boxes {}
foreach entry $feed_ports {
  set prefix [lindex $entry 0]
  set members [lmap inst $feed_cells {expr {[string match "feed_${prefix}_*" [$inst getName]] ? $inst : [continue]}}]
  set box [list [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]] \
    [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]] \
    [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]] \
    [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]]
  set region [odb::dbRegion_create $block feed_$prefix]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst $members {
    $region addInst $inst
  }
  lappend feed_boxes $box
}

# Cut a box by others: the parts of it that none of them covers
proc cut_box {box holes} {
  set pieces [list $box]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set next {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$hx0 >= $px1 || $hx1 <= $px0 || $hy0 >= $py1 || $hy1 <= $py0} {
        lappend next $piece
        continue
      }
      if {$hx0 > $px0} { lappend next [list $px0 $py0 $hx0 $py1] }
      if {$hx1 < $px1} { lappend next [list $hx1 $py0 $px1 $py1] }
      set mx0 [expr {max($px0, $hx0)}]
      set mx1 [expr {min($px1, $hx1)}]
      if {$hy0 > $py0} { lappend next [list $mx0 $py0 $mx1 $hy0] }
      if {$hy1 < $py1} { lappend next [list $mx0 $hy1 $mx1 $py1] }
    }
    set pieces $next
  }
  return $pieces
}

lassign [lmap value $mac_channel_box {ord::microns_to_dbu $value}] x0 y0 x1 y1
foreach {low high} [list $x0 [expr {$span_low - $gap}] [expr {$span_high + $gap}] $x1] {
  if {$high <= $low} {
    continue
  }
  foreach piece [cut_box [list $low $y0 $high $y1] $feed_boxes] {
    lassign $piece bx0 by0 bx1 by1
    odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
    set removed 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] eq $tap_master &&
          [$box xMin] < $bx1 && [$box xMax] > $bx0 && [$box yMin] < $by1 && [$box yMax] > $by0} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts [format "channel: placement blockage x %.2f to %.2f um, y %.2f to %.2f um, %d tap cells removed" \
      [ord::dbu_to_microns $bx0] [ord::dbu_to_microns $bx1] [ord::dbu_to_microns $by0] [ord::dbu_to_microns $by1] $removed]
  }
}

# Keep each region's instances in its box
foreach entry $place_regions {
  lassign $entry name patterns box
  set region [odb::dbRegion_create $block $name]
  if {[llength [lindex $box 0]] == 1} {
    set box [list $box]
  }
  foreach part $box {
    lassign [lmap value $part {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set count 0
  set members {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        lappend members $inst
        incr count
        break
      }
    }
  }

  # Take along the inverters and buffers that the members drive alone
  # A scan flop has only an inverted output, so each register carries an
  # inverter from synthesis that is named apart from its module. Left out,
  # those of stations 1 and 2 stood at the foot of the channel between the
  # partitions.
  set followers 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set follower [$load getInst]
        if {[$load isInputSignal] && [$follower getRegion] eq "NULL" &&
            [regexp {^(INV|BUF)} [[$follower getMaster] getName]]} {
          $region addInst $follower
          incr followers
        }
      }
    }
  }
  puts "region $name: $count instances and $followers inverters or buffers they drive in $box"
}

# Leave the MAC's receive words as laid out
# Each runs about 12 um straight up to its station or to its feedthrough
# buffer under partition 1 or 2. Timing-driven placement and repair put
# buffers of their own on the feedthrough words of ports 0 and 3, which the
# channel's blockage moved to its ends, so that 532 wires a side ran
# sideways through the mouths (run tr15b).
set_dont_touch [get_nets -of_objects [get_pins u_mac/rx*]]
foreach inst $feed_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# Place once for wire length, then stitch the scan chains by location
global_placement -density $place_density
source $scan_stitch_script

# Place again for timing, buffer every port at its pin, then repair slew
# and load
# The SerDes lanes run from the pins straight to the MAC and stay bare.
global_placement -timing_driven -incremental -density $place_density
foreach inst [concat $station_cells $feed_cells] {
  $inst setPlacementStatus PLACED
}
set_dont_touch [get_nets -of_objects [get_ports serdes_*]]

# Rebuild the scan enable's tree on the loads' final places
# The stitch groups the loads in stripes before timing-driven placement,
# and its leaves then spanned up to 126 um of the band (tr18), where global
# routes gave 0.46 ns of slew at u_merge_ra's pair registers (sign-off of
# tr17: 0.615 ns). Leaves now stay within 30 um, and the trunk keeps to the
# band and the strips at the die's west and east edges.
source [file join [file dirname [info script]] scan_enable.tcl]

# Send the scan chains of partitions 2 and 3 round through the fabric band
# Their pins stand on the west edge and the partitions' scan pins in the
# east corner, so the router took these 32 wires over the MAC, where the
# window and register crossings need every track. Shift runs at 200 MHz,
# which leaves time for the longer way. A repeater at each waypoint pins
# the path: up the west edge, east along the band, and down over the
# partition on M7.
proc detour_net {block port_name waypoints master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set partition_pins [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}
  }]
  if {[llength $partition_pins] != 1} {
    error "detour: $port_name reaches [llength $partition_pins] pins, not one"
  }
  set far [lindex $partition_pins 0]
  lassign [$far getAvgXY] - far_x -
  set points [lmap point $waypoints {
    lassign $point x y
    if {$x eq "pin"} {
      set x [ord::dbu_to_microns $far_x]
    }
    list $x $y
  }]
  if {[$port getIoType] eq "OUTPUT"} {
    set points [lreverse $points]
  }
  # Take the bus brackets out of the new names, which a drop analysis cannot read
  set base [string map {[ _ ] ""} $port_name]
  $far disconnect
  set tail [odb::dbNet_create $block "${base}_detour"]
  $far connect $tail
  if {[$port getIoType] eq "OUTPUT"} {
    lassign [list $tail $net] from_net to_net
  } else {
    lassign [list $net $tail] from_net to_net
  }
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master "${base}_detour_$index"]
    [$buffer findITerm A] connect $from_net
    if {$index == [llength $points] - 1} {
      set out_net $to_net
    } else {
      set out_net [odb::dbNet_create $block "${base}_detour_net_$index"]
    }
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set from_net $out_net
    incr index
  }
}
set detoured 0
foreach port [get_ports $detour_ports] {
  detour_net $block [get_full_name $port] $detour_waypoints $scan_mode_buffer
  incr detoured
}
puts "detour: $detoured scan ports routed through the fabric band"

buffer_ports -inputs -outputs

# Drive scan_mode through a chain of repeaters along the partitions' pins
# The SDC holds scan_mode at 0 by case analysis, so the port buffering above
# passes it by, and the partitions' views give its pins no timing arcs for
# repair to judge: after routing, the bare net from the west edge to
# partition 3 had a slew of 2.78 ns at SS (run tr12). One repeater stands
# under each partition's pin, and more stand between pins that lie over
# scan_mode_hop um apart.
proc chain_repeaters {block port_name master_name hop} {
  set master [[ord::get_db] findMaster $master_name]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set sinks [lsort -integer -index 1 [lmap iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    list $iterm $x $y
  }]]
  lassign [$port getFirstPinLocation] - from_x from_y
  set step [ord::microns_to_dbu $hop]
  set driver_net $net
  set count 0
  foreach sink $sinks {
    lassign $sink iterm x y
    set stops [expr {max(1, int(ceil(hypot($x - $from_x, $y - $from_y) / double($step))))}]
    for {set stop 1} {$stop <= $stops} {incr stop} {
      set stop_x [expr {$from_x + ($x - $from_x) * $stop / $stops}]
      set stop_y [expr {$from_y + ($y - $from_y) * $stop / $stops}]
      set name "${port_name}_repeater_$count"
      set buffer [odb::dbInst_create $block $master "${name}_buf"]
      set out_net [odb::dbNet_create $block $name]
      $buffer setLocation [expr {int($stop_x)}] [expr {int($stop_y) - [$master getHeight]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $out_net
      set driver_net $out_net
      incr count
    }
    $iterm disconnect
    $iterm connect $driver_net
    lassign [list $x $y] from_x from_y
  }
  puts "chain_repeaters: $port_name reaches [llength $sinks] pins through $count repeaters"
}
chain_repeaters $block scan_mode $scan_mode_buffer $scan_mode_hop

estimate_parasitics -placement
repair_design

# Repair the scan enable's slew too
# The SDC holds scan_en at 0 by case analysis, and repair passes constant
# nets by.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup on the long wires between the corners, the band and the partitions
repair_timing -setup

# Legalize
detailed_placement
improve_placement

# Repair setup again where legalizing moved the cells of the window's grant stage, then legalize
# the repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report setup at the slow corner with the constraints' derates and uncertainty
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
