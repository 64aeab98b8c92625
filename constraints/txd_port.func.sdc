# txd_port functional mode

# core_clk
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The queue register files have a typical view only, so they carry twice the variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan off: in this mode every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads
# The view script drops this line, since write_timing_model would count the clock's driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# receive words from the station register
set_input_delay {*}$core -max 300 [get_ports rx_*]
set_input_delay {*}$core -min 0 [get_ports rx_*]
set_output_delay {*}$core -max 300 [get_ports credit]
set_output_delay {*}$core -min 0 [get_ports credit]

# source window unit in a corner area
set window_inputs [get_ports {win_req_ready win_rsp_*}]
set window_outputs [get_ports {win_req_valid win_req_src* win_req_seq* win_req_tag*}]
set_input_delay {*}$core -max 460 $window_inputs
set_input_delay {*}$core -min 0 $window_inputs
set_output_delay {*}$core -max 400 $window_outputs
set_output_delay {*}$core -min 0 $window_outputs

# counters and configuration from the register port
set csr_inputs [get_ports {csr_req csr_addr*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$core -max 460 $csr_inputs
set_input_delay {*}$core -min 0 $csr_inputs

# node ID from the relay register beside the partition
set_input_delay {*}$core -max 300 [get_ports csr_node_id*]
set_input_delay {*}$core -min 0 [get_ports csr_node_id*]
set_output_delay {*}$core -max 430 $csr_outputs
set_output_delay {*}$core -min 0 $csr_outputs

# queue outputs to the merge registers in the fabric band
set merge_inputs [get_ports {wh_ready wd_ready ra_ready}]
set merge_outputs [get_ports {wh_valid wh_data* wd_valid wd_data* wd_last ra_valid ra_data*}]
set_input_delay {*}$core -max 360 $merge_inputs
set_input_delay {*}$core -min 0 $merge_inputs
set_output_delay {*}$core -max 280 $merge_outputs
set_output_delay {*}$core -min 0 $merge_outputs

# scan ports, 40% of the period
set_input_delay {*}$core -max 272 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core -max 272 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# With scan_en at 0 no register reads scan_in, which the equivalence of the netlist with the RTL
# proves. Bound the chain starts by the shift budget (5000 ps less 2000 ps at the top port) in
# place of the core period.
set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_in*]

# The chain ends reach scan_out only through the last scan flop of each chain, under the same bound.
set_max_delay 3000 -ignore_clock_latency -to [get_ports scan_out*]

# reset from the synchronizer at the top
# The partition only registers it at the pin, so the top keeps most of the cycle.
set_input_delay {*}$core -max 480 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# feedthrough of an outer port's upper receive half
# These delays count from the clock's source, not from the mean register arrival, because no
# register of the partition launches or captures the crossing.
set_input_delay -clock core_clk 0 [get_ports ft_in*]
set_output_delay -clock core_clk 0 [get_ports ft_out*]

# The upper half of port 0 or 3 crosses this partition on its way from the MAC to the station
# register. The top keeps the rest of that cycle, so the crossing gets 250 ps of buffers and wire.
# Setup and hold of the whole path from the MAC pins to the station register are timed at the
# top.
set_max_delay 250 -ignore_clock_latency -from [get_ports ft_in*] -to [get_ports ft_out*]
set_min_delay 0 -ignore_clock_latency -from [get_ports ft_in*] -to [get_ports ft_out*]
