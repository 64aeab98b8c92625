# txd_port scan shift mode

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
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

# Hold scan on: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
# The view script drops this line, since write_timing_model would count the clock's driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# chain ends, reached over up to 550 um of top wiring from the west edge
set_input_delay {*}$core -max 2800 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2800 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# other ports, 40% of the period
set inputs [get_ports * -filter "direction == input && full_name != core_clk && full_name !~ scan_in* && full_name !~ ft_in*"]
set outputs [get_ports * -filter "direction == output && full_name !~ scan_out* && full_name !~ ft_out*"]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs

# feedthrough of an outer port's upper receive half
# These delays count from the clock's source, not from the mean register arrival, because no
# register of the partition launches or captures the crossing.
set_input_delay -clock core_clk 0 [get_ports ft_in*]
set_output_delay -clock core_clk 0 [get_ports ft_out*]

# The crossing keeps its functional budget, because the wires are the same in both modes. As
# in the functional mode, the bounds leave the clock out, since the crossing holds no register.
set_max_delay 250 -ignore_clock_latency -from [get_ports ft_in*] -to [get_ports ft_out*]
set_min_delay 0 -ignore_clock_latency -from [get_ports ft_in*] -to [get_ports ft_out*]
