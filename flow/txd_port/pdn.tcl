# Partition power grid

source [file join [file dirname [info script]] setup.tcl]
load_design 2_1_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
# Feed the rail ends in the SRAM channels
# The regular M5 straps can fall inside an SRAM halo, which leaves up to
# 5.5 um of rail between a channel's edge and its nearest strap. A strap pair
# beside each edge of the lower row's channels, beside the lower row's west
# and east ends, ends those rails. The upper row's channels share the columns.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  lappend spans [list [$box yMin] [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
}
set lower_y [lindex [lsort -integer -index 0 $spans] 0 0]
set edges {}
foreach span [lsort -real -index 1 $spans] {
  if {[lindex $span 0] == $lower_y} {
    lappend edges [lindex $span 1] [lindex $span 2]
  }
}
set channel_straps [list [expr {[lindex $edges 0] - $sram_halo - 0.3 - 2 * $m5_width - 0.072}]]
for {set i 1} {$i < [llength $edges] - 1} {incr i 2} {
  set west [lindex $edges $i]
  set east [lindex $edges [expr {$i + 1}]]
  if {$east - $west < 1.0} {
    continue
  }
  lappend channel_straps [expr {$west + $sram_halo + 0.3}]
  lappend channel_straps [expr {$east - $sram_halo - 0.3 - 2 * $m5_width - 0.072}]
}
lappend channel_straps [expr {[lindex $edges end] + $sram_halo + 0.3}]
foreach x $channel_straps {
  puts [format "channel strap pair from x %.3f um" $x]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch \
    -offset [expr {$x - $core_x}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Give each SRAM its own M5 straps
# Core straps that straddle an SRAM edge miss the supply bars, which end
# 48 nm inside the outline.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_grid_halo_y $sram_halo $sram_grid_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results_dir/2_floorplan.odb
