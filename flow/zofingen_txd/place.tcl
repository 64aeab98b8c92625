# Top placement

source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -global -left $pad_left -right $pad_right

# Keep each region's instances in its box
set block [ord::get_db_block]
foreach entry $place_regions {
  lassign $entry name patterns box
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count instances in $box"
}

# Place once for wire length, then stitch the scan chains by location
global_placement -density $place_density
source $scan_stitch_script

# Place again for timing, then repair slew and load
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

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
