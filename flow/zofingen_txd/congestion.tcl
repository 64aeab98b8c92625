# Top congestion at global route

source [file join [file dirname [info script]] setup.tcl]
load_design 3_place
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# Route with the overflow that remains left in place for the report
global_route -allow_congestion -congestion_report_file $results_dir/congestion.rpt

# Count the nets that cross a cut and the tracks that it offers
# A cut is a vertical line from y_low to y_high. A net counts once a layer.
proc count_cut {block cut_x cut_low cut_high label} {
  set tech [ord::get_db_tech]
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMin] < $cut_high && [$box yMax] > $cut_low} {
        dict set crossing [[$guide getLayer] getName] [$net getName] 1
      }
    }
  }
  set all_nets 0
  set all_tracks 0
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y > $cut_low && $y < $cut_high} {
        incr tracks
      }
    }
    set nets [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
    incr all_nets $nets
    incr all_tracks $tracks
    puts [format "cut %s x %.3f um, y %.3f to %.3f um, %s: %d nets on %d tracks" $label \
      [ord::dbu_to_microns $cut_x] [ord::dbu_to_microns $cut_low] [ord::dbu_to_microns $cut_high] $layer_name $nets $tracks]
  }
  puts [format "cut %s x %.3f um: %d nets on %d tracks" $label [ord::dbu_to_microns $cut_x] $all_nets $all_tracks]
}

# Count the cuts through the channel above the MAC, at its west and east edges
set mac [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $mac_master ? $inst : [continue]}
}] 0]
set mac_box [$mac getBBox]
set cut_low [$mac_box yMax]
set cut_high [ord::microns_to_dbu $partition_y]
set overflow 0
foreach cut_x [list [$mac_box xMin] [$mac_box xMax]] {
  count_cut $block $cut_x $cut_low $cut_high channel
}

# Count the cuts through the fabric band, at the same places and between the partitions
set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
set band_cuts [list [$mac_box xMin] [$mac_box xMax]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [[lindex $west 1] getBBox]
  lappend band_cuts [expr {([$west_box xMax] + [lindex $east 0]) / 2}]
}
set band_box [[lindex $partitions 0 1] getBBox]
foreach cut_x [lsort -integer $band_cuts] {
  count_cut $block $cut_x [$band_box yMax] [[$block getDieArea] yMax] band
}

# Report the overflow near the cuts and in the fabric band
set stream [open $results_dir/congestion.rpt]
set report [read $stream]
close $stream
set markers [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $report]
set near_cut 0
set in_band 0
set partition [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
}] 0]
set band_low [ord::dbu_to_microns [[$partition getBBox] yMax]]
foreach {all x0 y0 x1 y1} $markers {
  incr overflow
  if {$y0 < $partition_y && $y1 > [ord::dbu_to_microns $cut_low] && \
      ($x0 < [ord::dbu_to_microns [$mac_box xMin]] + 12 && $x1 > [ord::dbu_to_microns [$mac_box xMin]] - 12 || \
       $x0 < [ord::dbu_to_microns [$mac_box xMax]] + 12 && $x1 > [ord::dbu_to_microns [$mac_box xMax]] - 12)} {
    incr near_cut
  }
  if {$y1 > $band_low} {
    incr in_band
  }
}
puts "overflowing gcells: $overflow in all, $near_cut at the cuts above the MAC, $in_band in the fabric band"
