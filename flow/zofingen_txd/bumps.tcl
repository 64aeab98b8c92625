# Supply bumps of the top

source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan
set block [ord::get_db_block]

# Collect the M9 straps of each supply net
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list \
        [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
}

# Lay out the bumps
# Over the logic both rails share rows one pitch apart and alternate along
# each row at half a pitch, the next row starting with the other rail, so
# that every row, the top and bottom ones included, holds bumps of both.
# On separate square grids one rail lost its edge row to the margin below,
# and the band's north edge lay 49 um from the nearest VSS bump. No bump
# comes closer than half a pitch to the die edge.
set mac [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $mac_master ? $inst : [continue]}
}] 0]
set mac_box [$mac getBBox]
set mac_x0 [ord::dbu_to_microns [$mac_box xMin]]
set mac_y0 [ord::dbu_to_microns [$mac_box yMin]]
set mac_x1 [ord::dbu_to_microns [$mac_box xMax]]
set mac_y1 [ord::dbu_to_microns [$mac_box yMax]]
set die_box [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die_box xMax]]
set die_y1 [ord::dbu_to_microns [$die_box yMax]]

set bumps {}
set step $bump_pitch_logic
set keep_out [expr {$step / 2}]
set row 0
for {set y [expr {$step / 2}]} {$y <= $die_y1 - $step / 2} {set y [expr {$y + $step}]} {
  set column 0
  for {set x [expr {$step / 2}]} {$x <= $die_x1 - $step / 2} {set x [expr {$x + $step / 2}]} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    incr column
    if {$x > $mac_x0 - $keep_out && $x < $mac_x1 + $keep_out && $y < $mac_y1 + $keep_out} {
      continue
    }
    lappend bumps [list $net_name $x $y]
  }
  incr row
}

# Over the MAC each rail has its own square grid, offset by half a pitch
set step $bump_pitch_mac
foreach {net_name offset} {VDD 0.5 VSS 1.0} {
  for {set x [expr {$mac_x0 + $offset * $step}]} {$x < $mac_x1} {set x [expr {$x + $step}]} {
    for {set y [expr {$mac_y0 + $offset * $step}]} {$y < $mac_y1} {set y [expr {$y + $step}]} {
      lappend bumps [list $net_name $x $y]
    }
  }
}

# Report the closest pair of bumps
set closest inf
foreach first $bumps {
  foreach second $bumps {
    set gap [expr {hypot([lindex $first 1] - [lindex $second 1], [lindex $first 2] - [lindex $second 2])}]
    if {$gap > 0 && $gap < $closest} {
      set closest $gap
    }
  }
}
puts [format "closest bumps %.1f um apart" $closest]

# Feed each bump at every strap of its net under its pad
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump net_name x y
  set points {}
  set nearest ""
  set distance inf
  foreach strap [dict get $straps $net_name] {
    lassign $strap x0 x1 y0 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    set centre [expr {($x0 + $x1) / 2}]
    if {$x1 > $x - $bump_size / 2 && $x0 < $x + $bump_size / 2} {
      lappend points $centre
    }
    if {abs($centre - $x) < $distance} {
      set distance [expr {abs($centre - $x)}]
      set nearest $centre
    }
  }
  if {[llength $points] == 0 && $nearest ne ""} {
    set points [list $nearest]
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $net_name reaches the bump at $x $y"
  }
  foreach point $points {
    dict lappend sources $net_name [list $point $y]
  }
}

# Write the sources for sign-off and for the flow's own drop analysis
set toml [open $results_dir/bumps.toml w]
puts $toml "# Supply bumps of zofingen_txd, written by flow/zofingen_txd/bumps.tcl"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set entries [lmap point [dict get $sources $net_name] {
    format {["M9", %.3f, %.3f]} {*}$point
  }]
  puts $toml "sources.$net_name = \[[join $entries {, }]\]"
  set vsrc [open $results_dir/bumps_$net_name.vsrc w]
  foreach point [dict get $sources $net_name] {
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" {*}$point $bump_size \
      [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]]
  }
  close $vsrc
  puts "$net_name: [llength [lsearch -all -index 0 $bumps $net_name]] bumps, [llength [dict get $sources $net_name]] source points"
}
close $toml
puts "wrote $results_dir/bumps.toml"
