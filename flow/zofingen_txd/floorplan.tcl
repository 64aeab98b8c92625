# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
load_design netlist
set block [ord::get_db_block]

# Size the die
# The height is the partition row over the MAC channel, plus the fabric band.
# The core fills the die, because the MAC and its SerDes pins sit on the south edge.
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster $partition_master] getHeight]]
set die_height [expr {$partition_y + $partition_height + $band_height}]
puts [format "die %.3f x %.3f um, partitions %.3f um high, band %.3f um" \
  $die_width $die_height $partition_height $band_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc set_halo {inst halo} {
  lassign [lmap side $halo {ord::microns_to_dbu $side}] west south east north
  odb::dbInst_setHalo $inst $west $south $east $north
}

# Move the M5 and M7 tracks onto the MAC's pin grids
set mac [instances_of $block $mac_master]
if {[llength $mac] != 1} {
  error "found [llength $mac] $mac_master instances, the floorplan has one"
}
set pitches {M5 0.048 M7 0.064}
set offsets [dict create M5 {} M7 {}]
foreach mterm [[$mac getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {[dict exists $pitches $layer]} {
        set x [expr {[lindex $mac_origin 0] + [ord::dbu_to_microns [$shape xCenter]]}]
        dict lappend offsets $layer [format %.3f [expr {fmod($x + 1e-6, [dict get $pitches $layer])}]]
      }
    }
  }
}
foreach {layer pitch} $pitches {
  set layer_offsets [lsort -unique [dict get $offsets $layer]]
  if {[llength $layer_offsets] != 1} {
    error "the MAC's $layer pins lie on more than one track grid: $layer_offsets"
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set y_pitch [expr {$layer eq "M5" ? 0.048 : 0.064}]
  set y_offset [expr {$layer eq "M5" ? 0.012 : 0.016}]
  odb::dbTrackGrid_destroy [$block findTrackGrid $tech_layer]
  make_tracks $layer -x_offset [lindex $layer_offsets 0] -x_pitch $pitch -y_offset $y_offset -y_pitch $y_pitch
  dict set offsets $layer [lindex $layer_offsets 0]
}

# Place the MAC on the south edge
place_macro -macro_name [$mac getName] -location $mac_origin -orientation R0
set_halo $mac $mac_halo

# Place the partitions in one row, port 0 westmost
# A mirrored copy moves by under half a track, so that its pins land on the
# M5 tracks.
set partitions [instances_of $block $partition_master]
if {[llength $partitions] != [llength $partition_places]} {
  error "found [llength $partitions] $partition_master instances, the floorplan has [llength $partition_places]"
}
set partition_width [ord::dbu_to_microns [[[ord::get_db] findMaster $partition_master] getWidth]]
set m5_offset [dict get $offsets M5]
foreach inst $partitions place $partition_places {
  lassign $place x orient
  if {$orient eq "MY"} {
    set phase [expr {fmod(2 * $m5_offset - $partition_width + 0.48, 0.048)}]
    set x [expr {round(($x - $phase) / 0.048) * 0.048 + $phase}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orient
  set_halo $inst $partition_halo
}

# Place the window banks against the MAC halo, pins away from the MAC
set banks [instances_of $block $bank_master]
if {[llength $banks] != [llength $bank_places]} {
  error "found [llength $banks] $bank_master instances, the floorplan has [llength $bank_places]"
}
foreach inst $banks place $bank_places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set_halo $inst $bank_halo
}
foreach inst [concat $mac $partitions $banks] {
  $inst setPlacementStatus FIRM
}

# Place each SerDes port on the MAC pin that it feeds
set placed 0
foreach term [$block getBTerms] {
  if {![string match serdes_* [$term getName]]} {
    continue
  }
  set iterm [lindex [[$term getNet] getITerms] 0]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
  place_pin -pin_name [$term getName] -layer $layer -location [list $x 0] -force_to_die_boundary
  incr placed
}
puts "placed $placed SerDes pins under the MAC"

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
foreach bus {{fab_wh_data* fab_wh_port*} {fab_wd_data* fab_wd_port*} {fab_ra_data* fab_ra_port*} reg_* scan_in* scan_out*} {
  set_io_pin_constraint -group -order -pin_names [get_ports $bus]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch

# Swap in scan flops
source $scan_swap_script

# Insert taps, keeping each block halo free of rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Keep cells out of the channels between the partitions, tap cells and rows too
# The outer channels carry the feedthrough words of ports 0 and 3 down from
# partitions 1 and 2 to their stations, 532 wires through 11.8 um, which
# leaves their vertical tracks no room for cells that the placer would stand
# there, and their wires. The middle channel carries only what the fabric
# band needs from below.
set boxes [lsort -integer -index 0 [lmap inst $partitions {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] - y0 x0 -
  lassign [lindex $boxes $index] x1 - - y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match PHY_EDGE* [$inst getName]] ||
        [[$inst getMaster] getName] eq $tap_master} {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  puts "removed $removed tap cells from the channel"
  # The rows in the channel hold no cells and get no taps, so they go too,
  # and with them the rails that would follow them
  set rows_removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr rows_removed
    }
  }
  puts "removed $rows_removed rows from the channel"
  puts [format "placement blockage in the channel %.3f to %.3f um, y %.3f to %.3f um" \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}

write_db $results_dir/2_1_floorplan.odb
