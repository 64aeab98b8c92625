# rx_mac_quad view check

set views [expr {[info exists ::env(MAC_VIEWS)] ? $::env(MAC_VIEWS) : "views"}]
set model [expr {[info exists ::env(MAC_MODEL)] ? $::env(MAC_MODEL) : "tb/rx_mac_quad_model.sv"}]
set limits [expr {[info exists ::env(MAC_LIMITS)] ? $::env(MAC_LIMITS) : "signoff/zofingen_txd.limits.toml"}]
set scratch [expr {[info exists ::env(MAC_CHECK_DIR)] ? $::env(MAC_CHECK_DIR) : "build/constraints/mac_views"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit $flow_home/platforms/asap7/lib/NLDM
file mkdir $scratch

# requirement 1
set width 160.0
set height 80.0
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer M8
set current_ma 140.0
set corners {ss SS 200 tt TT 160 ff FF 120}
set output_earliest 90
set output_latest 230
set input_setup 70
set input_hold 25

set failures 0
proc expect {corner what seen wanted} {
    global failures
    if {$seen eq "missing" || abs($seen - $wanted) > 0.01} {
        puts "FAIL $corner $what: $seen, expected $wanted"
        incr failures
    } else {
        puts "ok   $corner $what: $seen"
    }
}

proc fail {what} {
    global failures
    puts "FAIL $what"
    incr failures
}

proc read_file {path} {
    if {![file readable $path]} {
        return ""
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Expand a bus into its bit names
proc bits {name width} {
    if {$width <= 1} {
        return [list $name]
    }
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Timing of one corner, in a session of its own
if {[info exists ::env(MAC_CORNER)]} {
    foreach {corner kit_corner insertion} $corners {
        if {$corner ne $::env(MAC_CORNER)} continue
        set netlist [file join $scratch mac_view_check.v]
        puts "checking rx_mac_quad_$corner.lib"
        read_liberty $kit/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
        read_liberty $kit/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
        read_liberty [file join $views rx_mac_quad_$corner.lib]
        read_verilog $netlist
        link_design mac_view_check
        create_clock -name core_clk -period 680 [get_ports clk]

        # Read the insertion with an ideal clock, which moves the pin ahead of the registers
        proc figure {report label} {
            foreach line [split $report "\n"] {
                if {[string first $label $line] >= 0 && [regexp {^\s*(-?[0-9.]+)} $line -> value]} {
                    return [expr {abs($value)}]
                }
            }
            return "missing"
        }
        sta::with_output_to_variable report { report_checks -path_delay max -to [get_pins u_mac/credit0] }
        expect $corner "clock tree insertion (ps)" [figure $report "macro clock tree delay"] $insertion

        # Read the arcs with a propagated clock, which counts them from the pin
        set_propagated_clock [all_clocks]
        sta::with_output_to_variable report { report_checks -path_delay max -through [get_pins u_mac/rx0_valid] }
        expect $corner "latest output (ps)" [figure $report "u_mac/rx0_valid (rx_mac_quad)"] $output_latest
        sta::with_output_to_variable report { report_checks -path_delay min -through [get_pins u_mac/rx0_valid] }
        expect $corner "earliest output (ps)" [figure $report "u_mac/rx0_valid (rx_mac_quad)"] $output_earliest
        sta::with_output_to_variable report { report_checks -path_delay max -to [get_pins u_mac/credit0] }
        expect $corner "input setup (ps)" [figure $report "library setup time"] $input_setup
        sta::with_output_to_variable report { report_checks -path_delay min -to [get_pins u_mac/credit0] }
        expect $corner "input hold (ps)" [figure $report "library hold time"] $input_hold
    }
    exit [expr {$failures > 0}]
}

# Read the abstract
set lef_file [file join $views rx_mac_quad.lef]
set lef [read_file $lef_file]
puts "checking $lef_file"
if {$lef eq ""} {
    fail "abstract: $lef_file is missing or empty"
}
set lef_pins {}
set pin_layers [dict create]
set obstructions [dict create]
set section ""
set layer ""
foreach line [split $lef "\n"] {
    set line [string trim $line]
    if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> size_x size_y]} {
        set size [list $size_x $size_y]
    } elseif {[regexp {^CLASS\s+(\S+)} $line -> class]} {
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        set section $pin
        lappend lef_pins $pin
    } elseif {[regexp {^USE\s+(\S+)} $line -> use] && $section ne ""} {
        dict set pin_use $section $use
    } elseif {$line eq "OBS"} {
        set section OBS
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $section} {
        set section ""
    } elseif {$line eq "END" && $section eq "OBS"} {
        set section ""
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {$section eq "OBS"} {
            dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        } elseif {$section ne ""} {
            dict lappend pin_layers $section [list $layer $x0 $y0 $x1 $y1]
        }
    }
}

# Check the outline and class
if {![info exists size]} {
    fail "abstract: no SIZE"
} else {
    expect abstract "width (um)" [lindex $size 0] $width
    expect abstract "height (um)" [lindex $size 1] $height
}
if {![info exists class] || $class ne "BLOCK"} {
    fail "abstract: class [expr {[info exists class] ? $class : {missing}}], expected BLOCK"
}

# Check that M1 to M7 are blocked over the whole outline and nothing above
foreach layer $blocked_layers {
    set whole 0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
            set whole 1
        }
    }
    if {$whole} {
        puts "ok   abstract $layer blocked over the outline"
    } else {
        fail "abstract: $layer is not blocked over the whole outline"
    }
}
foreach layer [dict keys $obstructions] {
    if {$layer ni $blocked_layers} {
        fail "abstract: obstruction on $layer, which must stay free for the supply"
    }
}

# Check the supply stripes
foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $pin_layers $supply]} {
        fail "abstract: no $supply pin"
        continue
    }
    if {![dict exists $pin_use $supply] || [dict get $pin_use $supply] ne $use} {
        fail "abstract: $supply is not USE $use"
    }
    set stripes 0
    foreach shape [dict get $pin_layers $supply] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $supply_layer} {
            fail "abstract: $supply has a shape on $layer"
        } elseif {$x0 > 0 || $x1 < $width} {
            fail "abstract: a $supply stripe at y $y0 does not cross the outline"
        } else {
            incr stripes
        }
    }
    puts "ok   abstract $supply: $stripes stripes on $supply_layer"
    if {$stripes == 0} {
        fail "abstract: $supply has no stripe on $supply_layer"
    }
}

# Check that every signal pin stands on the outline's edge
set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS)$}]
set off_edge 0
foreach pin $signal_pins {
    foreach shape [dict get $pin_layers $pin] {
        lassign $shape layer x0 y0 x1 y1
        if {$y0 > 0 && $y1 < $height} {
            incr off_edge
        }
    }
}
if {$off_edge > 0} {
    fail "abstract: $off_edge signal pin shapes stand off the north and south edges"
} else {
    puts "ok   abstract: [llength $signal_pins] signal pins on the edges"
}

# Collect the ports of each view and the model
set port_lists {}
foreach {corner kit_corner insertion} $corners {
    set liberty_pins {}
    set liberty [read_file [file join $views rx_mac_quad_$corner.lib]]
    foreach {- name width} [regexp -all -inline {bus \((\w+)\) \{\s*bus_type : bus(\d+)} $liberty] {
        lappend liberty_pins {*}[bits $name $width]
    }
    foreach {- name} [regexp -all -inline {\n\s*pin \((\w+)\)} $liberty] {
        lappend liberty_pins $name
    }
    lappend port_lists "$corner view" $liberty_pins
}
set model_pins {}
set model_text [read_file $model]
if {![regexp {module\s+rx_mac_quad\s*\(([^;]*)\)\s*;} $model_text -> header]} {
    fail "model: no module rx_mac_quad in $model"
    set header ""
}
foreach {- msb name} [regexp -all -inline {(?:input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)} $header] {
    lappend model_pins {*}[bits $name [expr {$msb eq "" ? 1 : $msb + 1}]]
}

# Check that the abstract, the views and the model have the same ports
foreach {label pins} [concat $port_lists [list model $model_pins]] {
    set missing [lmap pin $signal_pins {expr {$pin in $pins ? [continue] : $pin}}]
    set extra [lmap pin $pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
    if {[llength $pins] == 0} {
        fail "ports: the $label has none"
    } elseif {[llength $missing] + [llength $extra] > 0} {
        fail "ports: the $label lacks [llength $missing] of the abstract's pins ([lrange $missing 0 3]) and has [llength $extra] more ([lrange $extra 0 3])"
    } else {
        puts "ok   ports: the $label has the abstract's [llength $pins] signal pins"
    }
}

# Check the supply current from the power limit and the typical view's voltage
set limit_text [read_file $limits]
set typical_text [read_file [file join $views rx_mac_quad_tt.lib]]
if {![regexp {macro_mw\.rx_mac_quad\s*=\s*([0-9.]+)} $limit_text -> power_mw]} {
    fail "current: no macro_mw.rx_mac_quad in $limits"
} elseif {![regexp {nom_voltage\s*:\s*([0-9.]+)} $typical_text -> voltage]} {
    fail "current: no nom_voltage in rx_mac_quad_tt.lib"
} else {
    set current [format %.1f [expr {$power_mw / $voltage}]]
    if {abs($current - $current_ma) > 0.5} {
        fail "current: $power_mw mW at $voltage V is $current mA, expected $current_ma mA"
    } else {
        puts "ok   current: $power_mw mW at $voltage V, $current mA"
    }
}

# Write a two-register test netlist around the MAC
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

# Time each corner in a session of its own
# A session with several corners gives every corner the first one's clock
# tree insertion.
foreach {corner kit_corner insertion} $corners {
    set ::env(MAC_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
        incr failures
    }
}
unset ::env(MAC_CORNER)

if {$failures} {
    puts "rx_mac_quad views: $failures checks failed"
    exit 1
}
puts "rx_mac_quad views: all checks passed"
exit 0
