# Top finishing

source [file join [file dirname [info script]] setup.tcl]
set block_start [clock seconds]

# Load the routed design at the slow and the fast corner
# FINAL_FROM names the database of an ECO (5_eco) in place of the route.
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
read_db $results_dir/[setting FINAL_FROM 5_route].odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Save the layout before extraction, which drops the router's patches
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_sdc $results_dir/6_final.sdc

# Extract, and read the parasitics once for each corner
# The kit has one set of extraction rules, so both corners share the file.
# Reading it once for all corners left fast-corner hold a few ps off.
# Shorts that the router left are counted in its report, and extraction
# keeps its result despite them, with the options that the tool layer gives,
# so that the layout can still be timed.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[setting EXTRACT_OPTIONS ""]
write_spef $results_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_final.spef
}

# Report timing, clocks and area
foreach corner {slow fast} {
  puts [format "final: %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts "final: mean register clock arrival at $corner [format %.1f [mean_clock_arrival core_clk $corner]] ps"
  report_clock_latency -include_internal_latency -corner $corner -digits 1
}
report_clock_skew -include_internal_latency -corner slow -digits 1
report_clock_skew -hold -include_internal_latency -corner fast -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
report_design_area
report_wire_length -summary -detailed_route

puts "final: wrote $results_dir/6_final.odb, .def, .sdc and .spef in [expr {[clock seconds] - $block_start}] s"
