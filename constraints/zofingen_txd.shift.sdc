# zofingen_txd scan shift mode

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mgmt_clk
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 20 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The window banks have a typical view only, so they carry twice the variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# The MAC's views give the same output window, 90 to 230 ps, at every corner, as its
# requirement states it, so it carries the variation of a view without corners too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */rx_mac_quad]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */rx_mac_quad]

# Hold scan on: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports * -filter "direction == input && full_name !~ serdes_*"]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

# ports of each clock, 40% of the period
set mgmt_inputs [get_ports {mgmt_rst_n reg_req reg_we reg_addr* reg_wdata* scan_in[38]}]
set mgmt_outputs [get_ports {reg_ack reg_rdata* reg_err scan_out[38]}]
set core_inputs [get_ports {core_rst_n scan_en scan_mode fab_*_ready}]
set core_outputs [get_ports fab_* -filter "direction == output"]
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$mgmt -max 2000 $mgmt_inputs
set_input_delay {*}$mgmt -min 0 $mgmt_inputs
set_output_delay {*}$mgmt -max 2000 $mgmt_outputs
set_output_delay {*}$mgmt -min 0 $mgmt_outputs

# The resets are asynchronous and meet only two-flop synchronizers. Bound both to one shift
# cycle from the pin.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]

# clock crossings in the register port
# The chains never mix clocks. The register port's requests to the core side stay bounded by one
# shift cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# Its replies to the management side get the same bound.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# Hold has no meaning between unrelated clocks, and the bound above keeps the setup side.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# The same applies to the crossings back to the management side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
