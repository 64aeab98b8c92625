# Partition ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
set block_start [clock seconds]

# Load the routed design at the slow and the fast corner
set eco_from [setting ECO_FROM 5_route]
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $results_dir/$eco_from.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
# Extract the routed design, unless a sign-off run's parasitics are given
if {[info exists ::env(ECO_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $title $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_corners "before"

# Note each net's pins and each cell's master and place
# A net whose pins change afterwards loses its wires and is routed again.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]
}
remove_fillers
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the remaining misses
global_route -start_incremental
repair_design

# Repair the scan enable's slew as well, with its case analysis lifted
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup
repair_timing -setup -setup_margin 0

# Free the delay cells for hold
# The platform bars every xp cell, the HB delay cells among them. Hold
# repair with buffers alone took twice the cells in the partition and left
# the top's stations 110 ps short at SS.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Sign-off read input-port hold (csr_addr into the commit stage's read address)
# 8 ps worse at FF than this repair, which kept 6 ps: the margin is 12.
repair_timing -hold -hold_margin 12

# Legalize with the unchanged cells locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $results_dir/congestion_eco.rpt
detailed_route -output_drc $results_dir/5_eco_drc.rpt \
  -droute_end_iter 64 -droute_time_limit [setting ROUTE_TIME_LIMIT 5400] -verbose 1
set report [open $results_dir/5_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
puts "eco: $violations router violations, listed in $results_dir/5_eco_drc.rpt"

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save, then extract to see the result
write_db $results_dir/5_eco.odb
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners "after"
puts "eco: wrote $results_dir/5_eco.odb in [expr {[clock seconds] - $block_start}] s"
