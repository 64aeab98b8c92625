# Flat timing of both levels

set corner $::env(CORNER)
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "flat_timing: FAIL $text"
}

proc input_file {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file readable $path]} {
    puts "flat_timing: $name $path is missing"
    puts "flat_timing: FAIL, inputs missing"
    exit 1
  }
  return $path
}

# Find the inputs, which signoff leaves after a full run of each level
set top_netlist [input_file TOP_NETLIST $signoff_dir/zofingen_txd/layout/final.v]
set port_netlist [input_file PORT_NETLIST $signoff_dir/txd_port/layout/final.v]
set top_spef [input_file TOP_SPEF $signoff_dir/zofingen_txd/parasitics/$corner.spef]
set port_spef [input_file PORT_SPEF $signoff_dir/txd_port/parasitics/$corner.spef]
set sdc [input_file SDC constraints/zofingen_txd.func.sdc]
puts "flat_timing: corner $corner, top $top_netlist, partition $port_netlist"

# Read cells, SRAMs and the MAC by their Liberty of this corner. The
# partition's own Liberty must stay out, or it would link as one cell.
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    puts "flat_timing: Liberty $lib is missing"
    puts "flat_timing: FAIL, inputs missing"
    exit 1
  }
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */txd_port]] > 0} {
  fail "a Liberty view of txd_port was read, so the partition is not timed flat"
}

# Link the top with the partition netlist under every copy
read_verilog $top_netlist
read_verilog $port_netlist
link_design zofingen_txd
set partitions [get_cells -filter "ref_name == txd_port" *]
set mac [get_cells -filter "ref_name == rx_mac_quad" *]
puts "flat_timing: [llength $partitions] partitions, [llength $mac] MAC"
if {[llength $partitions] != 4 || [llength $mac] != 1} {
  fail "expected 4 partitions and 1 MAC"
}
foreach partition $partitions {
  if {[llength [get_cells -quiet [get_full_name $partition]/*]] == 0} {
    fail "[get_full_name $partition] is empty after linking"
  }
}

# Read parasitics, the partition's once for each copy
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $port_spef
}

# Time the func mode with the clock trees as built
set ::clock_tree_built 1
read_sdc $sdc

# Check that every driven net carries parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
} else {
  puts "flat_timing: $unannotated unannotated and $partial partially annotated drivers"
  if {$unannotated + $partial > 0} {
    fail "[expr {$unannotated + $partial}] drivers without full parasitics"
  }
}

# Report the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "flat_timing: hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
if {$setup_wns < 0} {
  fail "setup"
}
if {$hold_wns < 0} {
  fail "hold"
}
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Worst slack through each interface pin of a group of macros. Clock pins
# and the SerDes lanes carry no data path of ours.
proc interface_slack {label macros} {
  set pins {}
  foreach macro $macros {
    foreach pin [get_pins [get_full_name $macro]/*] {
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        continue
      }
      if {[string match serdes_* [get_property [get_property $pin liberty_port] name]]} {
        continue
      }
      lappend pins $pin
    }
  }
  foreach direction {input output} {
    set timed 0
    set untimed {}
    set worst(max) INF
    set worst(min) INF
    set failing(max) 0
    set failing(min) 0
    foreach pin $pins {
      if {[get_property $pin direction] ne $direction} {
        continue
      }
      set slack(max) [get_property $pin slack_max]
      set slack(min) [get_property $pin slack_min]
      if {$slack(max) eq "INF" && $slack(min) eq "INF"} {
        lappend untimed [get_full_name $pin]
        continue
      }
      incr timed
      lappend ::table [format "%s\t%s\t%s\t%s" [get_full_name $pin] $direction $slack(max) $slack(min)]
      foreach side {max min} {
        if {$slack($side) eq "INF"} {
          continue
        }
        if {$slack($side) < 0} {
          incr failing($side)
        }
        if {$worst($side) eq "INF" || $slack($side) < $worst($side)} {
          set worst($side) $slack($side)
          set worst_pin($side) [get_full_name $pin]
        }
      }
    }
    foreach {side name} {max setup min hold} {
      if {$worst($side) eq "INF"} {
        puts "flat_timing: $label ${direction}s, $name: no timed path"
        continue
      }
      puts [format "flat_timing: %s %ss, %s: worst %.1f ps at %s, %d of %d pins failing" \
        $label $direction $name $worst($side) $worst_pin($side) $failing($side) $timed]
      if {$failing($side) > 0} {
        fail "$label ${direction}s, $name"
      }
    }
    if {[llength $untimed] > 0} {
      puts "flat_timing: $label ${direction}s without a timed path: [llength $untimed], such as [lrange $untimed 0 4]"
    }
    dict set ::untimed $label $direction [llength $untimed]
  }
}

# MAC interface
set table {}
set untimed {}
interface_slack MAC $mac
foreach direction {input output} {
  if {[dict get $untimed MAC $direction] > 0} {
    fail "MAC ${direction}s without a timed path"
  }
}

# SRAM interfaces, in the partitions and at the top
set srams [get_cells -hierarchical -filter "ref_name =~ fake*" *]
puts "flat_timing: [llength $srams] SRAMs"
if {[llength $srams] != 76} {
  fail "expected 76 SRAMs"
}
interface_slack SRAM $srams

# Write the slack of every interface pin, when a table is asked for
if {[info exists ::env(TABLE)]} {
  set stream [open $::env(TABLE) w]
  puts $stream "pin\tdirection\tsetup_ps\thold_ps"
  puts $stream [join $table \n]
  close $stream
  puts "flat_timing: [llength $table] interface pins written to $::env(TABLE)"
}

# verdict
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL at $corner: [join $failures {; }]"
  exit 1
}
puts "flat_timing: PASS at $corner"
