# Top routing

source [file join [file dirname [info script]] setup.tcl]
set block_start [clock seconds]

# Load the clock trees at the slow and the fast corner
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] [string map {_ss.lib _ff.lib} $macro_libs]] {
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
# The MAC channel and the fabric band are crowded on M4 and M6, where the
# cuts have the fewest free tracks, so those layers keep the least reserve.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
set_global_routing_layer_adjustment M7 0.20

# The channels between the partitions hold no cells, so their vertical
# layers keep less reserve: the outer ones carry 532 feedthrough wires down
# each.
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
}]
set boxes [lsort -real -index 0 [lmap inst $partitions {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}]]
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] - y0 x0 -
  lassign [lindex $boxes $index] x1 - - y1
  foreach layer {M3 M5 M7} {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $channel_adjustment
  }
}

# The channel over the MAC runs out of horizontal tracks first, with the
# stations' wires and the traffic between the corners, so its horizontal
# layers keep a smaller reserve.
set mac_inst [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $mac_master ? $inst : [continue]}
}] 0]
set mac_box [$mac_inst getBBox]
set channel_box [list [ord::dbu_to_microns [$mac_box xMin]] [ord::dbu_to_microns [$mac_box yMax]] \
  [ord::dbu_to_microns [$mac_box xMax]] $partition_y]
foreach {layer adjustment} $mac_channel_adjustment {
  set_global_routing_region_adjustment $channel_box -layer $layer -adjustment $adjustment
}

# The first full pass routes on with the MAC channel's last overflow
# Global routing leaves about 530 gcell edges there short by 1.2 tracks each
# (run tr12), which the detailed router is left to resolve; its violations,
# if any remain, are counted below and listed.
global_route -congestion_report_file $results_dir/congestion_route.rpt -allow_congestion
estimate_parasitics -global_routing
report_corners "global route"

# Repair on the global routes
# With the channel over the MAC kept clear, global routing leaves almost no
# overflow (run tr15d), and the routes' parasitics then read setup and hold
# far worse than placement's: long wires in the fabric band and to the
# window banks, and the clock leaves of the stations. Repair runs on them
# with incremental global routing where ROUTE_REPAIR is 1. It is left out by
# default: its first pass of repair_design over the 65,854 nets had not ended
# after 13 minutes (tr15e), as in the congested tr12 after 17. The routed
# layout is repaired by the ECO stage instead.
if {[setting ROUTE_REPAIR 0]} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 0 -max_buffer_percent 20
  set_dont_use $dont_use_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $results_dir/congestion_repair.rpt -allow_congestion
  estimate_parasitics -global_routing
  report_corners "after repair on the global routes"
}
write_db $results_dir/5_1_grt.odb

# Route in detail whatever the setup on the global routes
# The partition routes in detail only above a setup floor. The top's first
# full pass to GDS goes ahead with its setup misses listed (global-route
# parasitics in the congested MAC channel read -517 ps at SS in run tr12):
# the fabric outputs from the band, the window requests that cross the die
# and the register answers. ROUTE_SLACK_FLOOR sets a floor here too.
set slack_floor [setting ROUTE_SLACK_FLOOR ""]
set worst [worst_slack -max -corner slow]
if {$slack_floor ne "" && $worst < $slack_floor} {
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
