# Channel over the MAC

# Side of a point: west or east of the channel, in it, or above the
# partitions' south edges
proc channel_side {x y} {
  lassign [lmap value $::channel_region {ord::microns_to_dbu $value}] x0 - x1 y1
  if {$y > $y1 + [ord::microns_to_dbu 0.5]} {
    return above
  }
  expr {$x < $x0 ? "west" : ($x > $x1 ? "east" : "channel")}
}

# Pins of a net with their side: an object, its side and whether it drives
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set side [channel_side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend pins [list $iterm $side [$iterm isOutputSignal] [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] placed x y
    lappend pins [list $bterm [channel_side $x $y] [expr {[$bterm getIoType] eq "INPUT"}] NULL]
  }
  return $pins
}

# Put a repeater at each end of the channel on every wire that crosses it
# Each wire that runs from one corner over the MAC, to the other corner or to
# a MAC pin, passes a repeater at the channel's end on each side where it
# has pins. The part over the MAC is kept from repair, which would put its
# buffers into the channel, and runs bare between the two repeaters.
proc mouth_repeaters {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  lassign [lmap value $::channel_region {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set mouth [dict create west [expr {$x0 - [$master getWidth]}] east $x1]
  set members [dict create]
  foreach inst $::station_cells {
    dict set members $inst 1
  }
  set nets 0
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    set loads [dict create west {} east {} channel {} above {}]
    set skip 0
    foreach pin [net_pins $net] {
      lassign $pin object side drives inst
      if {$side eq "above" || ($inst ne "NULL" && [dict exists $members $inst])} {
        set skip 1
        break
      }
      if {$drives} {
        set driver $object
        set driver_side $side
      } else {
        dict lappend loads $side $object
      }
    }
    if {$skip || $driver eq "NULL"} {
      continue
    }
    set far {}
    foreach side {west channel east} {
      if {$side ne $driver_side && [llength [dict get $loads $side]] > 0} {
        lappend far $side
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    if {$driver_side eq "channel"} {
      # From a MAC pin out to the corners
      foreach side $far {
        if {$side eq "channel"} {
          continue
        }
        set name [$net getName]_$side
        set buffer [odb::dbInst_create $block $master ${name}_repeater]
        set out [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        foreach iterm [dict get $loads $side] {
          $iterm disconnect
          $iterm connect $out
        }
        $buffer setLocation [dict get $mouth $side] $y
        $buffer setPlacementStatus PLACED
        incr repeaters
      }
      $net setDoNotTouch 1
      incr nets
      continue
    }
    # From a corner over the channel
    set near $driver_side
    set other [expr {$near eq "west" ? "east" : "west"}]
    set name [$net getName]_over
    set buffer [odb::dbInst_create $block $master ${name}_repeater]
    set over [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $over
    $buffer setLocation [dict get $mouth $near] $y
    $buffer setPlacementStatus PLACED
    incr repeaters
    foreach iterm [dict get $loads channel] {
      $iterm disconnect
      $iterm connect $over
    }
    if {[llength [dict get $loads $other]] > 0} {
      set name [$net getName]_$other
      set far_buffer [odb::dbInst_create $block $master ${name}_repeater]
      set out [odb::dbNet_create $block $name]
      [$far_buffer findITerm A] connect $over
      [$far_buffer findITerm Y] connect $out
      foreach iterm [dict get $loads $other] {
        $iterm disconnect
        $iterm connect $out
      }
      $far_buffer setLocation [dict get $mouth $other] $y
      $far_buffer setPlacementStatus PLACED
      incr repeaters
    }
    $over setDoNotTouch 1
    incr nets
  }
  puts "channel: $nets wires over the MAC, $repeaters repeaters at the channel's ends"
}

# Keep a cell inside the channel's region where it serves the stations alone
# Clock leaves, scan enable buffers and the like that stand over the
# stations and drive only station cells join the region, so that legalizing
# keeps them beside their loads. Others stay out.
proc keep_in_channel {block} {
  set region [$block findRegion mac_channel]
  lassign [lmap value $::channel_region {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set served 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getRegion] ne $region} {
          set served 0
        }
      }
    }
    if {$served} {
      $region addInst $inst
      incr joined
    }
  }
  puts "channel: $joined cells serving the stations joined the channel's region"
}
