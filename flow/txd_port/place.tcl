# Partition placement

source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -global -left $pad_left -right $pad_right

# Place once for wire length, then stitch the scan chains by location
global_placement -density $place_density
source $scan_stitch_script

# Place again for timing, then repair slew and load
# Each port gets a buffer at its pin, so that no logic meets a pin directly
# and the queue output muxes do not drive the wire to the north edge
# themselves.
global_placement -timing_driven -incremental -density $place_density
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Repair the scan enable's slew too
# The SDC holds scan_en at 0 by case analysis, and repair passes constant
# nets by, which left 63 scan inputs over the slew limit at sign-off.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup with a margin
# Placement parasitics miss the detours of long nets: a block that met
# timing here read 60 ps short at global route.
repair_timing -setup -setup_margin 40

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report setup at the slow corner with the constraints' derates and uncertainty
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
