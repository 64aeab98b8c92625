# zofingen_txd functional mode

# core_clk
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mgmt_clk
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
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

# Hold scan off: in this mode every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports * -filter "direction == input && full_name !~ serdes_*"]
set_load 10 [get_ports fab_* -filter "direction == output"]
set_load 5 [get_ports {reg_ack reg_rdata* reg_err scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

# fabric streams
# The fabric neighbours clock their registers at 640 ps at SS, and their trees scale with the
# corner as the MAC's insertion does (200 ps at SS, 120 ps at FF). Their lead over our mean
# arrival delays every input beyond the 340 ps budget and must be held on every output.
# Sign-off times one corner a session, with its parasitics, and names its role. The flow takes the
# clock budget's 570 ps at SS instead, with the slow lead for setup and the fast one for hold: it
# loads both corners, and a session that reads this file before its parasitics measured our mean
# at 350 ps, which put 220 ps too much on every input (run tr15).
set corner_scale {slow 1.0 typical 0.8 fast 0.6}
proc neighbour_lead {role measured} {
    set scale [dict get $::corner_scale $role]
    if {!$measured || [catch {mean_clock_arrival core_clk} ours] || $ours == 0} {
        set ours [expr {570 * $scale}]
    }
    expr {max(0, round(640 * $scale - $ours))}
}
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set setup_lead [neighbour_lead $::env(SIGNOFF_ROLE) 1]
    set hold_lead $setup_lead
} else {
    set setup_lead [neighbour_lead slow 0]
    set hold_lead [neighbour_lead fast 0]
}
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay {*}$core -max [expr {340 + $setup_lead}] $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 340 $fabric_outputs
set_output_delay {*}$core -min [expr {-$hold_lead}] $fabric_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_err}]
set_input_delay {*}$mgmt -max 1600 $register_inputs
set_input_delay {*}$mgmt -min 0 $register_inputs
set_output_delay {*}$mgmt -max 1600 $register_outputs
set_output_delay {*}$mgmt -min 0 $register_outputs

# scan ports, 40% of the period
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 272 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 272 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mgmt -max 1600 [get_ports {scan_in[38]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$mgmt -max 1600 [get_ports {scan_out[38]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[38]}]

# With scan_en at 0 no register reads scan_in, which the equivalence of the netlist with the RTL
# proves. The chains run from the west edge to the far partitions, so bound them by the shift
# budget (5000 ps less the 2000 ps port delay) in place of the core period.
set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_in*]

# The chain ends reach scan_out only through the last scan flop of each chain, under the same bound.
set_max_delay 3000 -ignore_clock_latency -to [get_ports scan_out*]

# resets, 40% of the period
set_input_delay {*}$core -max 272 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt -max 1600 [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt -min 0 [get_ports mgmt_rst_n]

# core_rst_n is asynchronous and meets only a two-flop synchronizer. Bound it to two core
# cycles from the pin, so that the reset takes effect within a cycle of the specified time.
set_max_delay 1360 -ignore_clock_latency -from [get_ports core_rst_n]

# mgmt_rst_n is asynchronous as well, and gets two management cycles for the same reason.
set_max_delay 8000 -ignore_clock_latency -from [get_ports mgmt_rst_n]

# clock crossings in the register port
# Requests cross to the core side on a synchronized handshake. The held request fields must
# settle within one core cycle, before the synchronized request can take them.
set_max_delay 680 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# Replies and the reset flag cross back on a synchronized handshake. One core cycle is kept
# here too, well inside the two management cycles of the synchronizer.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# Hold has no meaning between unrelated clocks, and the bound above keeps the setup side.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# The same applies to the crossings back to the management side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
