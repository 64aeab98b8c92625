# Block timing model against flat timing

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set design [setting DESIGN txd_port]
set mode [setting MODE func]
set corner [string toupper [setting CORNER ss]]
set work_dir [setting WORK_DIR build/checks/model_check/$design.$mode.$corner]
set tolerance [setting TOLERANCE_PS 5.0]
set sdc_file [setting SDC constraints/$design.$mode.sdc]
set model_lib [setting MODEL_LIB]
set netlists [setting NETLISTS]
set spef_file [setting SPEF]
set partition_spef [setting PARTITION_SPEF]
set comparison_sdc $work_dir/comparison.sdc
set wrapper $work_dir/model_top.v

# Port groups of each level, in the order in which a port is matched
set port_groups [dict create \
  txd_port {
    {receive words} {rx_*}
    {credit} {credit}
    {window requests} {win_req_valid win_req_src* win_req_seq* win_req_tag*}
    {window answers} {win_req_ready win_rsp_*}
    {register requests} {csr_req csr_addr*}
    {node ID} {csr_node_id*}
    {register answers} {csr_ack csr_rdata*}
    {queue readies} {wh_ready wd_ready ra_ready}
    {queue outputs} {wh_* wd_* ra_*}
    {reset} {core_rst_n}
    {scan} {scan_*}
    {feedthrough} {ft_in* ft_out*}
    {clock} {core_clk}
  } \
  zofingen_txd {
    {fabric readies} {fab_*_ready}
    {fabric outputs} {fab_*}
    {register port} {reg_*}
    {resets} {core_rst_n mgmt_rst_n}
    {scan} {scan_*}
    {SerDes lanes} {serdes_*}
    {clocks} {core_clk mgmt_clk}
  }]

proc write_table {path rows} {
  set stream [open $path w]
  puts $stream [join [lmap row $rows {join $row \t}] \n]
  close $stream
}

proc read_table {path} {
  set stream [open $path]
  set rows [lmap line [split [string trim [read $stream]] \n] {split $line \t}]
  close $stream
  return $rows
}

# Slack of every port at both sides, INF where no path is timed
# A clock port's own slack comes from pulse width and gating checks, which
# the model sums up apart, so its insertion stands for it.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [get_clocks *] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      lappend rows [list $name clock INF INF]
      continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    lappend rows [list $name [get_property $port direction] $setup $hold]
  }
  return $rows
}

# One session of the check, flat or with the model
set step [setting STEP]
if {$step eq "flat"} {
  foreach lib [setting LIB_FILES] {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $design
  read_spef $spef_file
  if {$partition_spef ne ""} {
    foreach partition [get_cells -filter "ref_name == txd_port" *] {
      read_spef -path [get_full_name $partition] $partition_spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $comparison_sdc
  with_output_to_variable annotation {report_parasitic_annotation}
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  puts "model_check: flat, [llength [get_cells -hierarchical *]] cells, [expr {[info exists unannotated] ? $unannotated : {an unknown number of}}] drivers without parasitics"
  write_table $work_dir/flat_ports.tsv [port_slacks]

  # Record each clock's mean register arrival, as the model's views set
  # the largest insertion to it, and its earliest arrival without derates,
  # as the model's smallest insertion is written.
  # The top's model, like its SDC, counts the top's own registers alone.
  set partition_paths [lmap cell [get_cells -quiet -filter "ref_name == txd_port" *] {get_full_name $cell}]
  proc own_register {pin} {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro]} {
      return 0
    }
    set name [get_full_name $instance]
    foreach path $::partition_paths {
      if {[string first $path/ $name] == 0} {
        return 0
      }
    }
    return 1
  }
  set clocks {}
  foreach clock [get_clocks *] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      if {![own_register $pin]} {
        continue
      }
      set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      incr count
    }
    dict set clocks [get_name $clock] [list $count [expr {$count ? $sum / $count : "INF"}]]
  }
  set_timing_derate -early -cell_delay -net_delay 1.0
  set_timing_derate -late -cell_delay -net_delay 1.0
  set rows {}
  dict for {name figures} $clocks {
    set earliest INF
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $name]] {
      if {[own_register $pin]} {
        set earliest [expr {$earliest eq "INF" ? [get_property $pin arrival_min_rise] : min($earliest, [get_property $pin arrival_min_rise])}]
      }
    }
    lappend rows [list $name {*}$figures $earliest]
  }
  write_table $work_dir/flat_clocks.tsv $rows
  exit
}
if {$step eq "model"} {
  foreach lib [concat [setting LIB_FILES] [list $model_lib]] {
    read_liberty $lib
  }
  read_verilog $wrapper
  link_design model_top
  set ::clock_tree_built 1
  read_sdc $comparison_sdc
  write_table $work_dir/model_ports.tsv [port_slacks]
  exit
}

# Check the inputs
file mkdir $work_dir
puts "model_check: $design in $mode at $corner, model $model_lib"
set missing 0
foreach path [concat [list $sdc_file $model_lib $spef_file] $netlists [setting LIB_FILES] \
                [expr {$partition_spef ne "" ? [list $partition_spef] : {}}]] {
  if {![file readable $path]} {
    puts "model_check: $path is missing"
    incr missing
  }
}
if {$missing || [llength $netlists] == 0} {
  puts "model_check: FAIL, inputs missing"
  exit 1
}

# Write the comparison constraints
# Port delays count from the clock's source in both sessions, because a
# model has no registers from which to take a mean arrival. Bounds that
# ignore clock latency are left out: the model folds the block's clock
# latency into its arcs and cannot honour them, so the port delays alone
# time those ports. Drivers are left out as the views leave them out.
set input [open $sdc_file]
set output [open $comparison_sdc w]
puts $output "proc at_mean_arrival {clock} {list -clock \$clock}"
puts $output "proc mean_clock_arrival {args} {return 0.0}"
set dropped {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl} $line] || [string match *set_driving_cell* $line]} {
    continue
  }
  if {[regexp {^\s*set_(max|min)_delay\s.*-ignore_clock_latency} $line]} {
    lappend dropped [string trim $line]
    continue
  }
  puts $output $line
}
close $input
close $output
foreach line $dropped {
  puts "model_check: left out: $line"
}

# Write a wrapper around the model with the ports of the flat netlist
set input [open [lindex $netlists 0]]
set inside 0
set declarations {}
set names {}
while {[gets $input line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $input
if {[llength $names] == 0} {
  puts "model_check: FAIL, no ports of $design in [lindex $netlists 0]"
  exit 1
}
set output [open $wrapper w]
puts $output "module model_top ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $design u_model ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $output "endmodule"
close $output

# Time the flat design and the model, each in a session of its own
foreach step {flat model} {
  puts "model_check: $step session started [clock format [clock seconds] -format %T]"
  set ::env(STEP) $step
  set ::env(WORK_DIR) $work_dir
  set ::env(CORNER) $corner
  set command [list [info nameofexecutable] -no_init -threads [setting THREADS 4] -exit [info script]]
  if {[catch {exec {*}$command > $work_dir/$step.log 2>@1}]} {
    puts "model_check: the $step session failed, see $work_dir/$step.log"
    puts "model_check: FAIL, $step session"
    exit 1
  }
  set stream [open $work_dir/$step.log]
  foreach line [split [read $stream] \n] {
    if {[string match model_check:* $line]} {
      puts $line
    }
  }
  close $stream
}
unset ::env(STEP)

# Read the smallest and largest insertion of each clock from the model
set stream [open $model_lib]
set liberty [read $stream]
close $stream
proc clock_tree_path {liberty clock type} {
  set pin [string first "pin(\"$clock\")" $liberty]
  set start [string first "timing_type : $type;" $liberty $pin]
  set next [string first "pin(" $liberty [expr {$pin + 1}]]
  if {$pin < 0 || $start < 0 || ($next >= 0 && $start > $next)} {
    return INF
  }
  if {![regexp {cell_rise\(\S+\) \{\s*values\("([-\d.]+)} [string range $liberty $start end] -> value]} {
    return INF
  }
  return $value
}

# Compare each port's slack at both sides
set flat [dict create]
foreach row [read_table $work_dir/flat_ports.tsv] {
  dict set flat [lindex $row 0] [lrange $row 1 end]
}
set model [dict create]
foreach row [read_table $work_dir/model_ports.tsv] {
  dict set model [lindex $row 0] [lrange $row 1 end]
}
set failures {}
set groups [dict get $port_groups $design]
set summary [dict create]
foreach {group patterns} $groups {
  dict set summary $group [dict create ports 0 timed 0 setup 0.0 hold 0.0 setup_port - hold_port -]
}
foreach port [lsort -dictionary [dict keys $flat]] {
  set group ""
  foreach {name patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set group $name
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    lappend failures "port $port is in no group"
    continue
  }
  dict with summary $group {
    incr ports
  }
  if {![dict exists $model $port]} {
    lappend failures "port $port is missing from the model"
    continue
  }
  lassign [dict get $flat $port] direction flat_setup flat_hold
  lassign [dict get $model $port] - model_setup model_hold
  set counted 0
  foreach side {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    if {$flat_slack eq "INF" && $model_slack eq "INF"} {
      continue
    }
    if {$flat_slack eq "INF" || $model_slack eq "INF"} {
      lappend failures "$port $side is timed in only one of flat ($flat_slack) and model ($model_slack)"
      continue
    }
    set counted 1
    set difference [expr {$model_slack - $flat_slack}]
    dict with summary $group {
      if {abs($difference) > abs([set $side])} {
        set $side $difference
        set ${side}_port $port
      }
    }
  }
  if {$counted} {
    dict with summary $group {
      incr timed
    }
  }
}
foreach port [dict keys $model] {
  if {![dict exists $flat $port]} {
    lappend failures "port $port of the model is not in the flat design"
  }
}

# Report each group: the model's slack less the flat slack, largest by size
puts [format "model_check: %-18s %6s %6s %10s %10s  %s" group ports timed "setup ps" "hold ps" "worst ports"]
foreach {group patterns} $groups {
  dict with summary $group {
    puts [format "model_check: %-18s %6d %6d %10.1f %10.1f  %s, %s" $group $ports $timed $setup $hold $setup_port $hold_port]
    if {$ports == 0} {
      lappend failures "group $group has no port"
    }
    foreach side {setup hold} {
      if {abs([set $side]) > $tolerance} {
        lappend failures [format "%s %s differs by %.1f ps at %s" $group $side [set $side] [set ${side}_port]]
      }
    }
  }
}

# Compare each clock's insertion
foreach row [read_table $work_dir/flat_clocks.tsv] {
  lassign $row clock count mean earliest
  set largest [clock_tree_path $liberty $clock max_clock_tree_path]
  set smallest [clock_tree_path $liberty $clock min_clock_tree_path]
  if {$count == 0} {
    puts "model_check: clock $clock has no register in the flat design"
    continue
  }
  if {$largest eq "INF" || $smallest eq "INF"} {
    lappend failures "clock $clock has no clock tree path in the model"
    continue
  }
  puts [format "model_check: clock %s, %d registers: largest insertion %.1f ps against the flat mean %.1f ps, smallest %.1f ps against the flat earliest %.1f ps without derates" \
    $clock $count $largest $mean $smallest $earliest]
  foreach {what model_value flat_value} [list "largest insertion" $largest $mean "smallest insertion" $smallest $earliest] {
    if {abs($model_value - $flat_value) > $tolerance} {
      lappend failures [format "clock %s %s differs by %.1f ps" $clock $what [expr {$model_value - $flat_value}]]
    }
  }
}

# verdict
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "model_check: $failure"
  }
  if {[llength $failures] > 20} {
    puts "model_check: and [expr {[llength $failures] - 20}] more"
  }
  puts "model_check: FAIL, $design in $mode at $corner: [llength $failures] failed, over $tolerance ps or unmatched"
  exit 1
}
puts "model_check: PASS, $design in $mode at $corner: every group within $tolerance ps"
