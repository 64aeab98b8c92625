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

# Lay out the bumps: each rail on its own square grid, the two rails
# interleaved by half a pitch, with a finer grid over the MAC, and none
# closer than half a pitch to the die edge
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
foreach {net_name offset} {VDD 0.5 VSS 1.0} {
  set step $bump_pitch_logic
  for {set x [expr {$offset * $step}]} {$x <= $die_x1 - $step / 2} {set x [expr {$x + $step}]} {
    for {set y [expr {$offset * $step}]} {$y <= $die_y1 - $step / 2} {set y [expr {$y + $step}]} {
      if {$x > $mac_x0 - $step / 2 && $x < $mac_x1 + $step / 2 && $y < $mac_y1 + $step / 2} {
        continue
      }
      lappend bumps [list $net_name $x $y]
    }
  }
  set step $bump_pitch_mac
  for {set x [expr {$mac_x0 + $offset * $step}]} {$x < $mac_x1} {set x [expr {$x + $step}]} {
    for {set y [expr {$mac_y0 + $offset * $step}]} {$y < $mac_y1} {set y [expr {$y + $step}]} {
      lappend bumps [list $net_name $x $y]
    }
  }
}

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
