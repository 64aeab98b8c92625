# Receive stations, placed bit by bit
#
# Each register of stations 1 and 2 sits between the MAC output that feeds it
# and the partition input that it drives, which lie within a few microns of
# each other across the channel over the MAC. The placer, left alone, spread the 1,066
# registers and their output inverters into the channel between partitions 1
# and 2, whose foot then had to carry their wires sideways (run record Top
# clock tree and global route). Here the bits of a port are sorted by the
# position of their pins and laid out in columns, one bit a row, from the
# MAC's clock pin outwards, so that each wire runs nearly straight up.
# Stations 0 and 3, fed by the feedthroughs that come down the channels
# beside partitions 1 and 2, stand in the same way under their partitions'
# receive pins, so that those channels carry their words once.
# Sourced by place.tcl before global placement; the cells stay fixed through
# global placement and are legalized with the rest.

set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]

# Rows of a span: those whose whole height lies in it and, where an x is
# given, that reach it, since the partitions' halos cut the rows under them
proc span_rows {block span {x ""}} {
  set rows {}
  lassign [lmap value $span {ord::microns_to_dbu $value}] low high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high &&
        ($x eq "" || ([$box xMin] <= $x && [$box xMax] >= $x))} {
      lappend rows [$box yMin]
    }
  }
  return [lsort -integer -unique $rows]
}

# Occupied stretches of each row that a station takes, the tap cells so far
set all_rows {}
foreach entry $station_layout {
  lappend all_rows {*}[span_rows $block [lindex $entry 4]]
}
set all_rows [lsort -integer -unique $all_rows]
foreach y $all_rows {
  set occupied($y) {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $all_rows {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
  }
}

# First free x at or after x in a row for a width
proc free_x {y x width} {
  upvar #0 occupied occupied
  set moved 1
  while {$moved} {
    set moved 0
    foreach stretch $occupied($y) {
      lassign $stretch low high
      if {$x < $high && $x + $width > $low} {
        set x $high
        set moved 1
      }
    }
  }
  return $x
}

# The bits of a station: each register with the MAC pin on one side and the
# partition pin on the other, through its output inverter where it has one.
# A bit's place is the mean of the pins that it reaches on the MAC and on its
# partition; the partition's pins alone are kept as well.
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc station_bits {block station mac partition} {
  set bits {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match "$station.*" $name] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set xs {}
    set partition_xs {}
    set follower NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set name_of_pin [[$iterm getMTerm] getName]
      if {$name_of_pin ni {D QN}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $mac || $other_inst eq $partition} {
          lappend xs [pin_x $other]
          if {$other_inst eq $partition} {
            lappend partition_xs [pin_x $other]
          }
        } elseif {$name_of_pin eq "QN" && [llength [$net getITerms]] == 2 &&
                  [string match INV* [[$other_inst getMaster] getName]]} {
          set follower $other_inst
          foreach far [[[$other_inst findITerm Y] getNet] getITerms] {
            if {[$far getInst] eq $mac || [$far getInst] eq $partition} {
              lappend xs [pin_x $far]
            }
            if {[$far getInst] eq $partition} {
              lappend partition_xs [pin_x $far]
            }
          }
        }
      }
    }
    if {[llength $xs] == 0} {
      error "stations: $name reaches neither the MAC nor [$partition getName]"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend bits [list $x $inst $follower $partition_xs]
  }
  return $bits
}

# Lay out one station from a start x towards east (1) or west (-1)
proc place_station {bits start direction rows column_pitch} {
  upvar #0 site_width site_width occupied occupied
  set pitch [ord::microns_to_dbu $column_pitch]
  set order [expr {$direction > 0 ? "-increasing" : "-decreasing"}]
  set bits [lsort -integer $order -index 0 $bits]
  set column 0
  set row 0
  set low {}
  set high {}
  foreach bit $bits {
    lassign $bit target inst follower
    set y [lindex $rows $row]
    set width [[$inst getMaster] getWidth]
    if {$follower ne "NULL"} {
      set width [expr {$width + [[$follower getMaster] getWidth]}]
    }
    # columns run away from the start; the pair sits at its column's near edge
    if {$direction > 0} {
      set x [expr {$start + $column * $pitch}]
    } else {
      set x [expr {$start - ($column + 1) * $pitch}]
    }
    set x [expr {($x / $site_width) * $site_width}]
    set x [free_x $y $x $width]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::station_cells $inst
    if {$follower ne "NULL"} {
      $follower setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $follower setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $follower setPlacementStatus FIRM
      lappend ::station_cells $follower
    }
    lappend occupied($y) [list $x [expr {$x + $width}]]
    lappend low $x
    lappend high [expr {$x + $width}]
    incr row
    if {$row == [llength $rows]} {
      set row 0
      incr column
    }
  }
  return [list [ord::dbu_to_microns [tcl::mathfunc::min {*}$low]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$high]] [expr {$column + ($row > 0)}]]
}

# Stations 1 and 2 start at the MAC clock pin and run west and east;
# stations 0 and 3 start at the inner end of their partitions' receive pins
set station_cells {}
set mac_inst [$block findInst $station_mac]
set clock_x [pin_x [$mac_inst findITerm $station_clock_pin]]
set gap [ord::microns_to_dbu [expr {$station_split / 2.0}]]
foreach entry $station_layout {
  lassign $entry station partition direction anchor span column_pitch
  if {$column_pitch eq ""} {
    set column_pitch $station_pitch
  }
  set partition_inst [$block findInst $partition]
  set bits [station_bits $block $station $mac_inst $partition_inst]
  set targets [concat {*}[lmap bit $bits {lindex $bit 3}]]
  if {$anchor eq "clock"} {
    set start [expr {$clock_x + $direction * $gap}]
  } else {
    set start [expr {$direction < 0 ? [tcl::mathfunc::max {*}$targets] : [tcl::mathfunc::min {*}$targets]}]
  }
  set rows [span_rows $block $span [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]]
  lassign [place_station $bits $start $direction $rows $column_pitch] low high columns
  puts [format "stations: %s, %d registers in %d columns of %d rows from %.2f to %.2f um" \
    $station [llength $bits] $columns [llength $rows] $low $high]
  set followers [llength [lmap bit $bits {expr {[lindex $bit 2] ne "NULL" ? 1 : [continue]}}]]
  puts "stations: $station, $followers output inverters beside their registers"
}

# Buffer the MAC's words into the feedthrough of partitions 1 and 2
# The partition's feedthrough input carries its own wire to the output
# buffer at ft_out, 20 to 24 fF, which alone reaches the MAC's limit of
# 20 fF (tr17 sign-off: 30 fF with the top's wire). Each word gets a buffer
# in the channel's lower rows, in the column of its MAC pin, laid out like
# a station. The buffers stay where they are put, so they take the rows'
# own orientation here.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set feed_master [[ord::get_db] findMaster $feed_buffer]
set feed_cells {}
foreach entry $feed_ports {
  lassign $entry prefix partition
  set partition_inst [$block findInst $partition]
  set words {}
  foreach iterm [$mac_inst getITerms] {
    if {![string match "${prefix}_*" [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap load [$net getITerms] {
      expr {[$load getInst] eq $partition_inst ? $load : [continue]}
    }]
    if {[llength $loads] != 1 || [llength [$net getITerms]] != 2} {
      error "stations: [$net getName] from the MAC does not reach $partition alone"
    }
    lappend words [list [pin_x $iterm] $net [lindex $loads 0]]
  }
  set words [lsort -integer -index 0 $words]
  set rows [span_rows $block $feed_rows [lindex $words 0 0]]
  set columns [expr {int(ceil([llength $words] / double([llength $rows])))}]

  # Spread the columns over the span of the port's MAC pins, kept 1 um
  # clear of the station beside it, whose cells an exclusive region of the
  # buffers would push away
  set width [$feed_master getWidth]
  set first [lindex $words 0 0]
  set last [expr {[lindex $words end 0] - $width}]
  set clearance [ord::microns_to_dbu 1.0]
  foreach inst $station_cells {
    set box [$inst getBBox]
    if {[$box yMin] > [lindex $rows end] || [$box yMax] < [lindex $rows 0]} {
      continue
    }
    if {[$box xMin] > $first && [$box xMin] - $clearance - $width < $last} {
      set last [expr {[$box xMin] - $clearance - $width}]
    }
    if {[$box xMax] < $last && [$box xMax] + $clearance > $first} {
      set first [expr {[$box xMax] + $clearance}]
    }
  }
  set pitch [expr {($last - $first) / double(max(1, $columns - 1))}]
  set index 0
  set low {}
  set high {}
  foreach word $words {
    lassign $word target net load
    set column [expr {$index / [llength $rows]}]
    set y [lindex $rows [expr {$index % [llength $rows]}]]
    set x [expr {(int($first + $column * $pitch) / $site_width) * $site_width}]
    set x [free_x $y $x $width]
    set buffer [odb::dbInst_create $block $feed_master "feed_${prefix}_$index"]
    set out_net [odb::dbNet_create $block "feed_${prefix}_net_$index"]
    $load disconnect
    $load connect $out_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setOrient [dict get $row_orients $y]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend occupied($y) [list $x [expr {$x + $width}]]
    lappend feed_cells $buffer
    lappend low $x
    lappend high [expr {$x + $width}]
    incr index
  }
  puts [format "stations: %d words of %s buffered into %s, in %d columns of %d rows from %.2f to %.2f um" \
    $index $prefix $partition $columns [llength $rows] [ord::dbu_to_microns [tcl::mathfunc::min {*}$low]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$high]]]
}

