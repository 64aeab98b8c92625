# Synthesis of one level

set top $::env(TOP)
set out $::env(OUT)
set stages $::env(STAGES_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
puts "synth: $top from [llength $::env(RTL_FILES)] files"

# libraries, cells first since the first library sets the units
read_liberty {*}$::env(LIB_FILES)
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_thread_count $::env(THREADS)

# Keep every register of the source under its own name and polarity, so that
# the sign-off comparison with the RTL and the scan swap see them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, with the macros as black boxes and the top's parameters
set options {}
foreach box $::env(BOXES) {
  lappend options -blackbox $box
}
foreach parameter $::env(PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $stages

# reports
report_results
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/timing.txt
report_checks -format end -path_count 1000000 > $reports/endpoints.txt
report_self_check > $reports/self_check.txt
report_memories > $reports/memories.txt

write_netlist $out
puts "synth: netlist written"
