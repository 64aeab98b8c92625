# Partition routing

source [file join [file dirname [info script]] setup.tcl]
set block_start [clock seconds]

# Load the clock tree at the slow and the fast corner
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
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "route: %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $title $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Route globally
# M2 carries the cell pins and the rails, and the crowding is at the mouths
# of the SRAM channels, so the lower layers keep more in reserve.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
global_route -congestion_report_file $results_dir/congestion_route.rpt
estimate_parasitics -global_routing
report_corners "global route"

# Repair on the global routes
global_route -start_incremental
repair_design

# Repair the scan enable's slew as well, with its case analysis lifted
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 0

# Free the delay cells for hold
# The platform bars every xp cell, the HB delay cells among them. Hold
# repair with buffers alone took twice the cells in the partition and left
# the top's stations 110 ps short at SS.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Sign-off read input-port hold (csr_addr into the commit stage's read address)
# 8 ps worse at FF than this repair, which kept 6 ps: the margin is 12.
repair_timing -hold -hold_margin 12

# Legalize, and route the new and moved cells
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners "global route after repair"
write_db $results_dir/5_1_grt.odb

# Route in detail only a block that is nearly met
# A block that misses by more is judged at global route. The global-route
# estimate reads pessimistic here: the partition went from -27.6 ps at
# global route to -20.4 ps extracted and -0.4 ps at sign-off, so the floor
# is 60 ps and the ECO stage takes the rest.
set slack_floor [setting ROUTE_SLACK_FLOOR -60]
set worst [worst_slack -max -corner slow]
if {$worst < $slack_floor} {
  error [format "route: setup at the slow corner is %.1f ps, below the floor of %s ps; stopped at global route" \
    $worst $slack_floor]
}

# Route in detail
# The time limit stops a route that does not converge.
detailed_route -output_drc $results_dir/5_route_drc.rpt \
  -droute_end_iter 64 -droute_time_limit [setting ROUTE_TIME_LIMIT 5400] -verbose 1
set report [open $results_dir/5_route_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
puts "route: $violations router violations, listed in $results_dir/5_route_drc.rpt"
write_db $results_dir/5_2_route.odb

# Fill the rows
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def
puts "route: wrote $results_dir/5_route.odb in [expr {[clock seconds] - $block_start}] s"
