# Planning figures for the port budgets
#
# Run from the project root: sta -no_init -exit constraints/planning_figures.tcl

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit $flow_home/platforms/asap7/lib/NLDM
set scratch build/constraints/planning
file mkdir $scratch

# M4 resistance and capacitance per um, as the platform sets them for the router
set wire_resistance 0.0203
set wire_capacitance 0.189
set segment 60.0

# write a register driving a four-stage repeated wire into a register
set netlist [file join $scratch repeated_wire.v]
set file [open $netlist w]
puts $file {module repeated_wire (input clk, input d, output q);
  wire launch_qn;
  wire [4:0] wire_node;
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(d), .QN(launch_qn));
  BUFx4_ASAP7_75t_R stage0 (.A(launch_qn), .Y(wire_node[1]));
  BUFx4_ASAP7_75t_R stage1 (.A(wire_node[1]), .Y(wire_node[2]));
  BUFx4_ASAP7_75t_R stage2 (.A(wire_node[2]), .Y(wire_node[3]));
  BUFx4_ASAP7_75t_R stage3 (.A(wire_node[3]), .Y(wire_node[4]));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(wire_node[4]), .QN(q));
endmodule}
close $file

read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $netlist
link_design repeated_wire
create_clock -name core_clk -period 680 [get_ports clk]

# load each stage with one segment of wire
set segment_load [expr {$wire_capacitance * $segment}]
foreach node {1 2 3 4} {
    set_load $segment_load [get_nets "wire_node\[$node\]"]
}

# read the figures from the path report
sta::with_output_to_variable report {
    report_checks -from [get_pins launch_reg/CLK] -to [get_pins capture_reg/D] -digits 1
}
set stages {}
foreach line [split $report "\n"] {
    if {[regexp {^\s*([0-9.]+)\s+[0-9.]+\s+[v^]\s+launch_reg/QN} $line -> value]} {
        set clock_to_output $value
    } elseif {[regexp {^\s*([0-9.]+)\s+[0-9.]+\s+[v^]\s+stage[0-9]/Y} $line -> value]} {
        lappend stages $value
    } elseif {[regexp {^\s*-?([0-9.]+)\s+[0-9.]+\s+library setup time} $line -> value]} {
        set setup $value
    }
}
if {[llength $stages] != 4 || ![info exists clock_to_output] || ![info exists setup]} {
    puts $report
    error "the path report lacks a figure"
}

# add the distributed wire delay of one segment
set stage_delay [expr {[tcl::mathop::+ {*}[lrange $stages 1 end]] / 3.0}]
set wire_delay [expr {0.5 * $wire_resistance * $wire_capacitance * $segment * $segment}]
set rate [expr {($stage_delay + $wire_delay) / $segment}]

puts [format "flop clock to output at SS:       %5.1f ps" $clock_to_output]
puts [format "flop setup at SS:                 %5.1f ps" $setup]
puts [format "repeater stage with %2.0f um of M4:   %5.1f ps (%.1f ps of it in the wire)" $segment [expr {$stage_delay + $wire_delay}] $wire_delay]
puts [format "repeated wire at SS:              %5.2f ps/um" $rate]
