# Scan enable tree

# Work in a scope of its own, since place.tcl shares the global one.
apply {{} {
  upvar #0 scan_leaf_box leaf_box scan_leaf_fanout leaf_fanout scan_branch_box branch_box \
    scan_branch_fanout branch_fanout scan_trunk trunk scan_trunk_hop hop \
    scan_leaf_buffer leaf_cell scan_branch_buffer branch_cell scan_trunk_buffer trunk_cell
  set block [ord::get_db_block]
  set db [ord::get_db]
  set microns [$block getDbUnitsPerMicron]

  # Take the stitched tree apart, keeping its loads
  set port_net [[$block findBTerm scan_en] getNet]
  set pending [list $port_net]
  set sinks {}
  set removed 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend sinks $iterm
      }
    }
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  # Region of a point: the fabric band, the channel over the MAC, or the
  # west or east corner
  proc scan_region {x y} {
    upvar #0 mac_channel_box channel
    lassign $channel x0 y0 x1 y1
    if {$y > 200} {
      return band
    } elseif {$x >= $x0 && $x <= $x1 && $y >= $y0} {
      return channel
    } elseif {$x < ($x0 + $x1) / 2} {
      return west
    }
    return east
  }

  # Cut items {object x y} into groups by square bins, at most size each
  proc scan_bins {items box size} {
    set bins [dict create]
    foreach item $items {
      lassign $item - x y
      dict lappend bins [list [expr {int($x / $box)}] [expr {int($y / $box)}]] $item
    }
    set groups {}
    dict for {key members} $bins {
      set members [lsort -real -index 1 $members]
      for {set i 0} {$i < [llength $members]} {incr i $size} {
        lappend groups [lrange $members $i [expr {$i + $size - 1}]]
      }
    }
    return $groups
  }

  # Drive a group from a new buffer at its centre; returns {A-pin x y}
  proc scan_drive {block master name group} {
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach item $group {
      lassign $item iterm x y
      $iterm connect $net
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
  }

  # Leaves: at most leaf_fanout loads within a bin of leaf_box um
  set items {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend items [list $iterm [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
  }
  set leaf_master [$db findMaster $leaf_cell]
  set leaves [dict create]
  set index 0
  foreach group [scan_bins $items $leaf_box $leaf_fanout] {
    set leaf [scan_drive $block $leaf_master scan_en_leaf_$index $group]
    dict lappend leaves [scan_region {*}[lrange $leaf 1 2]] $leaf
    incr index
  }
  set leaf_count $index

  # Branches: at most branch_fanout leaves of one region within a bin of
  # branch_box um
  set branch_master [$db findMaster $branch_cell]
  set branches [dict create]
  set index 0
  dict for {region members} $leaves {
    foreach group [scan_bins $members $branch_box $branch_fanout] {
      dict lappend branches $region [scan_drive $block $branch_master scan_en_branch_$index $group]
      incr index
    }
  }
  set branch_count $index

  # Trunk: repeaters at most hop um apart along fixed points, clear of the
  # channel over the MAC and the window regions. Each point names the point
  # it starts from (the port if none), the region whose branches it feeds,
  # and where it differs, its own hop. A region's branches hang on the
  # nearest of its points.
  set trunk_master [$db findMaster $trunk_cell]
  lassign [[$block findBTerm scan_en] getFirstPinLocation] - port_x port_y
  set ends [dict create port [list $port_net [expr {double($port_x) / $microns}] [expr {double($port_y) / $microns}]]]
  set taps [dict create]
  set index 0
  foreach point $trunk {
    lassign $point name x y from region point_hop
    lassign [dict get $ends [expr {$from eq "" ? "port" : $from}]] driver_net from_x from_y
    set step [expr {$point_hop eq "" ? $hop : $point_hop}]
    set stops [expr {max(1, int(ceil((abs($x - $from_x) + abs($y - $from_y)) / double($step))))}]
    for {set stop 1} {$stop <= $stops} {incr stop} {
      set net_name scan_en_trunk_$index
      set buffer [odb::dbInst_create $block $trunk_master ${net_name}_buf]
      set net [odb::dbNet_create $block $net_name]
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $net
      set stop_x [expr {$from_x + ($x - $from_x) * $stop / $stops}]
      set stop_y [expr {$from_y + ($y - $from_y) * $stop / $stops}]
      $buffer setLocation [ord::microns_to_dbu $stop_x] [ord::microns_to_dbu $stop_y]
      $buffer setPlacementStatus PLACED
      set driver_net $net
      incr index
    }
    dict set ends $name [list $driver_net $x $y]
    if {$region ne ""} {
      dict lappend taps $region [list $driver_net $x $y]
    }
  }
  dict for {region members} $branches {
    if {![dict exists $taps $region]} {
      error "scan_enable: no trunk point serves the $region region"
    }
    foreach branch $members {
      lassign $branch iterm x y
      set best [lindex [lsort -real -index 0 [lmap tap [dict get $taps $region] {
        lassign $tap net tap_x tap_y
        list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net
      }]] 0 1]
      $iterm connect $best
    }
  }
  puts [format "scan_enable: %d stitched buffers removed; %d loads behind %d leaves, %d branches and %d trunk repeaters" \
    $removed [llength $sinks] $leaf_count $branch_count $index]
}}
