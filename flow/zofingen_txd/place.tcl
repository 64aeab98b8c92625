# Top placement

source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -global -left $pad_left -right $pad_right

# Lay out the receive stations of ports 1 and 2 first
source [file join [file dirname [info script]] stations.tcl]

# Keep each region's instances in its box
set block [ord::get_db_block]
foreach entry $place_regions {
  lassign $entry name patterns box
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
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

# Place once for wire length, then stitch the scan chains by location
global_placement -density $place_density
source $scan_stitch_script

# Place again for timing, buffer every port at its pin, then repair slew
# and load
# The SerDes lanes run from the pins straight to the MAC and stay bare.
global_placement -timing_driven -incremental -density $place_density
foreach inst $station_cells {
  $inst setPlacementStatus PLACED
}
set_dont_touch [get_nets -of_objects [get_ports serdes_*]]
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
