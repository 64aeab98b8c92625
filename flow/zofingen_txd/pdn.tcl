# Top power grid

source [file join [file dirname [info script]] setup.tcl]
load_design 2_1_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the rails up to M9
# The rails reach M7 through stacked vias, which leaves M3 to M6 to the signals.
# The stacks' cuts stand 78 nm apart, since the default arrays put V6 cuts
# closer than the deck's V6 spacing allows (63,114 markers in tr13).
# Each stack is two cuts wide. Seven cuts across the strap made pads of
# 0.5 um on M3 to M6 at every rail, and in tr18 the pads on the last rail
# under the partitions' south-edge pins, 0.17 um below them, held 1,870 of
# the router's 2,932 violations.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partition pins on M6 from the M7 straps
# Vias between M6 and M7 stand 0.34 um apart along M6 to keep V6 spacing.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the MAC supply stripes on M8 from the M9 straps
define_pdn_grid -name mac -voltage_domains CORE -macro -cells $mac_master
add_pdn_connect -grid mac -layers {M8 M9} -cut_pitch 0.114

# Give each window bank M5 and M6 straps down to its supply bars on M4
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_m5_pitch -offset 0.6
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch $bank_m6_pitch -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

# Feed the grid from the bumps only, so leave the die without supply pins
pdngen -dont_add_pins
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $results_dir/2_floorplan.odb
