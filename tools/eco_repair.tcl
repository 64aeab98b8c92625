# Routed repair of the top

# Repair timing, and where ECO_DESIGN is 1 slew and load, on extracted
# parasitics, then route and extract again, round by round; laypnr's
# repair_routed_timing takes back a round that made things worse. Sourced
# by flow/zofingen_txd/eco.tcl with the design, its parasitics and its
# constraints loaded. Slew and load repair is off by default: on tr19 it
# mended 60 of 225 slew misses and cost 22 ps of setup at SS, since its
# buffers went onto the partitions' long nets into the merges. The hold
# margin of 20 ps covers sign-off's own extraction, which read the scan
# hops out of the early stations 15.5 ps worse than the flow's on tr19
# (-7.3 ps against +8.2 ps at SS).
set options {}
if {![setting ECO_DESIGN 0]} {
  lappend options -skip_design
}
puts "eco: laypnr repair_routed_timing, hold margin [setting ECO_HOLD_MARGIN 20] ps, options $options"
repair_routed_timing -rounds [setting ECO_ROUNDS 3] {*}$options \
  -hold_margin [setting ECO_HOLD_MARGIN 20] \
  -hold_args {-max_buffer_percent 40} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules {*}[setting EXTRACT_OPTIONS ""]] \
  -route_args [list -droute_time_limit [setting ECO_TIME_LIMIT 2400]]

# Count the router's violations left, routing nothing
detailed_route -check_only -output_drc $results_dir/5_eco_drc.rpt
set stream [open $results_dir/5_eco_drc.rpt]
puts "eco: [regexp -all {violation type:} [read $stream]] router violations, listed in $results_dir/5_eco_drc.rpt"
close $stream
