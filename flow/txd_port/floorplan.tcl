# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]
load_design netlist
set block [ord::get_db_block]

# Swap in scan flops
source $scan_swap_script

# Size the die for the target utilization
# The width is fixed by the top, where four copies stand in one row, so the
# height follows from the cell area after the scan swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {($cell_area / ($utilization_target / 100.0) + $macro_area) / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, die %.3f x %.3f um at %d%%" \
  $cell_area $macro_area $die_width $die_height $utilization_target]

# The core stops short of the edges, so that the M5 straps end clear of the
# M5 pins and the rails make no supply pins on M1 and M2.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Read the MAC pin centres from its abstract
set mac_pins [dict create]
set name ""
set layer ""
set stream [open $mac_lef]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set layer ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$name ne "" && ![dict exists $mac_pins $name] && \
            [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict set mac_pins $name [list $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
    set name ""
  }
}
close $stream

# Move the M5 tracks onto the MAC's M5 pin grid, as the top does, so that
# the pins of every copy land on the top's tracks
set offsets {}
dict for {name pin} $mac_pins {
  lassign $pin layer x
  if {$layer eq "M5"} {
    lappend offsets [format %.3f [expr {fmod($mac_offset_x + $x + 1e-6, 0.048)}]]
  }
}
set offsets [lsort -unique $offsets]
if {[llength $offsets] != 1} {
  error "the MAC's M5 pins lie on more than one track grid: $offsets"
}
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
make_tracks M5 -x_offset [lindex $offsets 0] -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# Place the SRAMs in two rows below a band along the north edge
# Each pair stands back to back, so every pin edge faces a channel. The band
# holds the queue output stage next to the fabric pins, so that the queue
# outputs leave through the pin channels once and do not cross the macros.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
set sram_count [expr {2 * ($sram_pairs_upper + $sram_pairs_lower)}]
if {[llength $srams] != $sram_count} {
  error "found [llength $srams] $sram_master instances, the floorplan has $sram_count places"
}
set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set pair_width [expr {2 * $sram_width}]
set channel [expr {($die_width - $sram_pairs_upper * $pair_width) / ($sram_pairs_upper + 1)}]
set upper_y [expr {floor(($die_height - $core_margin_y - $sram_top_band - $sram_height) / 0.048) * 0.048}]
set lower_y [expr {$upper_y - $sram_height}]
puts [format "SRAM pairs: %d upper, %d lower, channels %.2f um" $sram_pairs_upper $sram_pairs_lower $channel]

set slots {}
for {set pair 0} {$pair < $sram_pairs_upper} {incr pair} {
  lappend slots [list $pair $upper_y]
}
for {set pair [expr {$sram_pairs_upper - $sram_pairs_lower}]} {$pair < $sram_pairs_upper} {incr pair} {
  lappend slots [list $pair $lower_y]
}

# Tracks of a vertical layer as {origin pitch} in microns
proc vertical_tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set xs [$grid getGridX]
  list [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [expr {[lindex $xs 1] - [lindex $xs 0]}]]
}

# Check that a track of the layer gives a pin edge a clean via: its M4 pad
# lands on the pins and ends within them
proc clean_landing {layer edge inward} {
  global sram_pin_depth sram_via_reach
  lassign [vertical_tracks $layer] origin pitch
  set reach [dict get $sram_via_reach $layer]
  set first [expr {floor(($edge - $origin) / $pitch) - 1}]
  for {set step 0} {$step < 4} {incr step} {
    set offset [expr {$inward * ($origin + ($first + $step) * $pitch - $edge)}]
    if {$offset + $reach > 0.0005 && $offset + $reach < $sram_pin_depth + 0.0005} {
      return 1
    }
  }
  return 0
}

# Place each pair on the nearest site where both pin edges have a clean via
# on an M3 and an M5 track
# The supply bars start 24 nm behind the pins, closer than the wide-metal
# spacing. A via whose pad reaches past a pin is marked by the router, and
# where no track gives a clean one the router takes such a via on most pins.
set index 0
foreach slot $slots {
  lassign $slot pair y
  set ideal [expr {$channel + $pair * ($pair_width + $channel)}]
  set site [expr {round($ideal / 0.054)}]
  set x ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate [expr {($site + $step) * 0.054}]
    if {[clean_landing M3 $candidate 1] && [clean_landing M5 $candidate 1] &&
        [clean_landing M3 [expr {$candidate + $pair_width}] -1] &&
        [clean_landing M5 [expr {$candidate + $pair_width}] -1]} {
      set x $candidate
      break
    }
  }
  if {$x eq ""} {
    error [format "no site within 0.432 um of %.3f gives the pair at y %.3f clean pin vias" $ideal $y]
  }
  puts [format "SRAM pair at x %.3f, y %.3f, %.3f um from the even spacing" $x $y [expr {$x - $ideal}]]
  set west [lindex $srams $index]
  set east [lindex $srams [expr {$index + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width}] $y] -orientation MY
  incr index 2
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# Name the MAC pin that feeds a feedthrough bit, packed as
# {status, mty, eop, sop, valid, par, data} of the outer port
proc feedthrough_source {bit} {
  foreach {field width} {data 512 par 8 valid 1 sop 1 eop 1 mty 6 status 3} {
    if {$bit < $width} {
      return [expr {$width == 1 ? "rx0_$field" : "rx0_$field\[$bit\]"}]
    }
    set bit [expr {$bit - $width}]
  }
  error "feedthrough bit beyond the receive bus"
}

# Place the receive and feedthrough pins over the MAC pins
# A MAC group wider than its span on this edge is spread evenly over the
# span in the MAC order, since the station registers stand between the two.
foreach group {ft_in rx} {
  set pins {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$group eq "rx" && [regexp {^rx_(.*)$} $name -> field]} {
      set mac_name rx1_$field
    } elseif {$group eq "ft_in" && [regexp {^ft_in\[(\d+)\]$} $name -> bit]} {
      set mac_name [feedthrough_source $bit]
    } else {
      continue
    }
    if {![dict exists $mac_pins $mac_name]} {
      error "MAC pin $mac_name for $name is missing from $mac_lef"
    }
    lappend pins [list [expr {[lindex [dict get $mac_pins $mac_name] 1] + $mac_offset_x}] $name]
  }
  set pins [lsort -real -index 0 $pins]
  set first [lindex $pins 0 0]
  set last [lindex $pins end 0]
  foreach side $pin_sides {
    if {[lsearch -exact [lindex $side 0] ${group}*] >= 0 || [lsearch -exact [lindex $side 0] ${group}_*] >= 0} {
      lassign $side - - begin end
    }
  }
  set begin [expr {max($begin, 0) + $pin_pitch}]
  set end [expr {min($end, $die_width) - $pin_pitch}]
  set scale 1.0
  if {$first < $begin || $last > $end} {
    set scale [expr {min(1.0, ($end - $begin) / ($last - $first))}]
    set shift [expr {max($begin, min($first, $end - $scale * ($last - $first)))}]
  } else {
    set shift $first
  }
  set moved 0.0
  foreach pin $pins {
    lassign $pin x name
    set target [expr {$shift + $scale * ($x - $first)}]
    set moved [expr {max($moved, abs($target - $x))}]
    place_pin -pin_name $name -layer M5 -location [list $target 0] -force_to_die_boundary
  }
  puts [format "placed %d %s pins over the MAC, scaled by %.3f, moved at most %.2f um" \
    [llength $pins] $group $scale $moved]
}

# Place the other pins by side
foreach side $pin_sides {
  lassign $side patterns edge begin end
  set free [lmap port [get_ports $patterns] {
    set term [$block findBTerm [get_full_name $port]]
    expr {[$term getFirstPinPlacementStatus] eq "NONE" ? $port : [continue]}
  }]
  if {[llength $free] > 0} {
    set_io_pin_constraint -region $edge:$begin-$end -pin_names $free
  }
}
foreach bus {wh_* wd_* ra_* ft_out*} {
  set_io_pin_constraint -group -order -pin_names [get_ports $bus]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch

# Insert taps, and keep the SRAM halo free of rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

write_db $results_dir/2_1_floorplan.odb
