# Top ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
set block_start [clock seconds]

# Load the routed design at the slow, typical and fast corners
# Sign-off times every corner, and at the typical one the fabric neighbours'
# lead on our registers is the largest, which the flow, at the slow and
# fast corners alone, did not see (tr17 sign-off: output hold -13.3 ps and
# ready input setup -27.0 ps at TT).
set eco_from [setting ECO_FROM 5_route]
set corners {slow typical fast}
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $corners tag {SS TT FF} {
  foreach lib [concat [string map [list _SS_ _${tag}_] $slow_libs] [string map [list _ss.lib _[string tolower $tag].lib] $macro_libs]] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/$eco_from.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Extract the routed design, unless a sign-off run's parasitics are given
# The kit has one set of rules, so every corner reads the same file.
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[setting EXTRACT_OPTIONS ""]
  set spef $results_dir/5_eco_in.spef
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Time the fabric ports with the measured leads
# The constraints give the flow one lead for setup and one for hold, from
# the clock budget. Here each corner's lead is the neighbours' arrival less
# our measured mean. The inputs take the largest for setup at every corner.
# The outputs take the fast corner's for hold: the typical corner's lead,
# 89 ps on tr19's route, at the fast corner would ask 1,700 hold buffers
# that no corner needs, so the typical corner's output hold is checked on
# its own after the repair.
set leads [dict create]
foreach corner $corners {
  set scale [dict get $corner_scale $corner]
  dict set leads $corner [expr {640 * $scale - [mean_clock_arrival core_clk $corner]}]
  puts [format "eco: %s: mean register arrival %.1f ps, fabric lead %.1f ps" $corner \
    [mean_clock_arrival core_clk $corner] [dict get $leads $corner]]
}
set input_lead [tcl::mathfunc::max {*}[dict values $leads]]
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max [expr {340 + $input_lead}] $fabric_inputs
set_output_delay {*}$core -min [expr {-[dict get $leads fast]}] $fabric_outputs
puts [format "eco: fabric inputs at %.1f ps, outputs held %.1f ps" [expr {340 + $input_lead}] [dict get $leads fast]]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

proc report_corners {title} {
  foreach corner $::corners {
    puts [format "eco: %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $title $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_corners "before"

# Repair and route with the tool layer's routed repair where it gives one
set hook [setting ECO_REPAIR_HOOK ""]
if {$hook ne ""} {
  remove_fillers
  set_dont_touch [get_nets -of_objects [get_pins {u_mac/rx1_* u_mac/rx2_*}]]
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  source $hook
} else {
  # Note each net's pins and each cell's master and place
  # A net whose pins change afterwards loses its wires and is routed again.
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]
  }
  remove_fillers
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair the remaining misses
  # Slew and load are left alone here: repair_design on tr19's extracted
  # route replanned 6,300 buffers in 4,500 nets, and global routing of the
  # 50,419 nets that this touched failed (GRT-0232).
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning

  # Leave the receive words of ports 1 and 2 without hold delay
  # Their delay cells, about 2,600 at SS with the stations at the mean, fill the
  # channel over the MAC and the foot of the channel between partitions 1 and
  # 2 until global routing fails there. The stations' clock gives them their
  # hold instead, and a miss stays open and listed.
  set_dont_touch [get_nets -of_objects [get_pins {u_mac/rx1_* u_mac/rx2_*}]]

  # Free the delay cells for hold
  # The platform bars every xp cell, the HB delay cells among them. Hold
  # repair with buffers alone took twice the cells in the partition and left
  # the top's stations 110 ps short at SS.
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 20] -max_buffer_percent 40

  # Legalize with the unchanged cells locked, so that only new and resized
  # cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the touched nets again
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets touched"
  global_route -end_incremental -congestion_report_file $results_dir/congestion_eco.rpt
  detailed_route -output_drc $results_dir/5_eco_drc.rpt \
    -droute_end_iter 64 -droute_time_limit [setting ECO_TIME_LIMIT 2400] -verbose 1
  set report [open $results_dir/5_eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
  puts "eco: $violations router violations, listed in $results_dir/5_eco_drc.rpt"
}

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save, then extract to see the result
write_db $results_dir/5_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[setting EXTRACT_OPTIONS ""]
write_spef $results_dir/5_eco_out.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/5_eco_out.spef
}
report_corners "after"
report_check_types -max_slew -max_capacitance -violators

# Check the fabric outputs' hold at the typical corner with its own lead
set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-[dict get $leads typical]}] $fabric_outputs
set path [find_timing_paths -path_delay min -corner typical -to $fabric_outputs]
puts [format "eco: typical, outputs held %.1f ps: worst output hold %.1f ps at %s" [dict get $leads typical] \
  [get_property $path slack] [get_full_name [get_property $path endpoint]]]
puts "eco: wrote $results_dir/5_eco.odb in [expr {[clock seconds] - $block_start}] s"
