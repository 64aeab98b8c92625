# rx_mac_quad timing view check
#
# Run from the project root: sta -no_init -exit views/check_mac_views.tcl
# MAC_VIEWS names another folder of views to check, MAC_CHECK_DIR the scratch folder.
# Each corner runs in a session of its own, because a session with several corners
# gives every corner the first one's clock tree insertion.

set views [expr {[info exists ::env(MAC_VIEWS)] ? $::env(MAC_VIEWS) : "views"}]
set scratch [expr {[info exists ::env(MAC_CHECK_DIR)] ? $::env(MAC_CHECK_DIR) : "build/constraints/mac_views"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit $flow_home/platforms/asap7/lib/NLDM
file mkdir $scratch

# write a two-register test netlist around the MAC
set netlist [file join $scratch mac_view_check.v]
set file [open $netlist w]
puts $file {module mac_view_check (input clk, input d, output q);
  wire launch_qn;
  wire launch;
  wire rx_valid;
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(d), .QN(launch_qn));
  INVx1_ASAP7_75t_R launch_inv (.A(launch_qn), .Y(launch));
  rx_mac_quad u_mac (.clk(clk), .rst_n(1'b1), .credit0(launch), .rx0_valid(rx_valid));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(rx_valid), .QN(q));
endmodule}
close $file

# figure from the line of a path report that names the label
proc figure {report label} {
    foreach line [split $report "\n"] {
        if {[string first $label $line] >= 0 && [regexp {^\s*(-?[0-9.]+)} $line -> value]} {
            return [expr {abs($value)}]
        }
    }
    return "missing"
}

set failures 0
proc expect {corner what seen wanted} {
    global failures
    if {$seen eq "missing" || abs($seen - $wanted) > 0.01} {
        puts "FAIL $corner $what: $seen ps, expected $wanted ps"
        incr failures
    } else {
        puts "ok   $corner $what: $seen ps"
    }
}

set corners {ss SS 200 tt TT 160 ff FF 120}

# run each corner in its own session
if {![info exists ::env(MAC_CORNER)]} {
    foreach {corner kit_corner insertion} $corners {
        set ::env(MAC_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
            incr failures
        }
    }
    if {$failures} {
        puts "rx_mac_quad views: checks failed"
        exit 1
    }
    puts "rx_mac_quad views: all checks passed"
    exit 0
}

foreach {corner kit_corner insertion} $corners {
    if {$corner ne $::env(MAC_CORNER)} continue
    puts "checking rx_mac_quad_$corner.lib"
    read_liberty $kit/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
    read_liberty $kit/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
    read_liberty [file join $views rx_mac_quad_$corner.lib]
    read_verilog $netlist
    link_design mac_view_check
    create_clock -name core_clk -period 680 [get_ports clk]

    # ideal clock: the insertion moves the pin ahead of the registers
    sta::with_output_to_variable report { report_checks -path_delay max -to [get_pins u_mac/credit0] }
    expect $corner "clock tree insertion" [figure $report "macro clock tree delay"] $insertion

    # propagated clock: arcs count from the pin
    set_propagated_clock [all_clocks]
    sta::with_output_to_variable report { report_checks -path_delay max -through [get_pins u_mac/rx0_valid] }
    expect $corner "latest output" [figure $report "u_mac/rx0_valid (rx_mac_quad)"] 230
    sta::with_output_to_variable report { report_checks -path_delay min -through [get_pins u_mac/rx0_valid] }
    expect $corner "earliest output" [figure $report "u_mac/rx0_valid (rx_mac_quad)"] 90
    sta::with_output_to_variable report { report_checks -path_delay max -to [get_pins u_mac/credit0] }
    expect $corner "input setup" [figure $report "library setup time"] 70
    sta::with_output_to_variable report { report_checks -path_delay min -to [get_pins u_mac/credit0] }
    expect $corner "input hold" [figure $report "library hold time"] 25
}

exit [expr {$failures > 0}]
