# Floorplan check

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set def_file [setting DEF $results_dir/3_place.def]
set limits_file signoff/$block_name.limits.toml
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box {object} {
  set bbox [expr {[catch {$object getBBox} rect] ? $object : $rect}]
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}

# Read the placed design
puts "checking $def_file against the $block_name floorplan"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check utilization
set macro_area 0.0
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the free core (%.0f um2 of cells in %.0f um2), band %s to %s%%, macros included %.1f%%" \
    $utilization $cell_area [expr {$core_area - $macro_area}] $low $high \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Check that no cell lies in a keep-out
# A keep-out is a macro grown by its halo on the west, south, east and north sides.
set keepouts {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $macro_halos $master_name]} {
    result keepouts 0 "no halo is set for [$inst getName] ($master_name)"
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  lassign [dict get $macro_halos $master_name] west south east north
  lappend keepouts [list $inst [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]]
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    lappend intruders "[$inst getName] (unplaced)"
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout owner kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      lappend intruders "[$inst getName] in [$owner getName]"
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] \
  "[llength $keepouts] macro keep-outs, [llength $intruders] intruders [lrange $intruders 0 4]"

# Check pin sides and spans
set misplaced {}
set counted 0
foreach side $pin_sides {
  lassign $side patterns edge begin end
  foreach port [get_ports $patterns] {
    set term [$block findBTerm [get_full_name $port]]
    incr counted
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
      lappend misplaced "[$term getName] unplaced"
      continue
    }
    lassign [box [lindex $pins 0]] x0 y0 x1 y1
    switch $edge {
      bottom {set on_edge [expr {$y0 == $die_y0}]; set along [expr {($x0 + $x1) / 2}]}
      top    {set on_edge [expr {$y1 == $die_y1}]; set along [expr {($x0 + $x1) / 2}]}
      left   {set on_edge [expr {$x0 == $die_x0}]; set along [expr {($y0 + $y1) / 2}]}
      right  {set on_edge [expr {$x1 == $die_x1}]; set along [expr {($y0 + $y1) / 2}]}
    }
    if {!$on_edge || $along < $begin || $along > $end} {
      lappend misplaced "[$term getName] at $x0 $y0"
    }
  }
}
set signal_terms [lmap term [$block getBTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
}]
result pin_sides [expr {[llength $misplaced] == 0 && $counted == [llength $signal_terms]}] \
  "$counted of [llength $signal_terms] ports on their edges, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Check macro orientations
set wrong {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {![dict exists $macro_orientations $master_name]} {
    lappend wrong "[$inst getName] has no rule"
    continue
  }
  lassign [dict get $macro_orientations $master_name] west_orient east_orient
  lassign [box $inst] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  if {$west_orient eq "pair"} {
    set allowed {R0 MY}
  } elseif {$centre < ($die_x0 + $die_x1) / 2} {
    set allowed [list $west_orient]
  } else {
    set allowed [list $east_orient]
  }
  if {$orient ni $allowed} {
    lappend wrong "[$inst getName] $orient"
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] wrong [lrange $wrong 0 4]"

# Check channel widths
# A pin edge of a memory must face a channel, and blocks stand close enough
# that no channel between them exceeds the limit.
proc facing_gap {inst direction macros die} {
  lassign [box $inst] x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  set gap [expr {$direction eq "west" ? $x0 - $die_x0 : $die_x1 - $x1}]
  set neighbour ""
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} {
      continue
    }
    if {$direction eq "west" && $ox1 <= $x0 && $x0 - $ox1 < $gap} {
      set gap [expr {$x0 - $ox1}]
      set neighbour $other
    } elseif {$direction eq "east" && $ox0 >= $x1 && $ox0 - $x1 < $gap} {
      set gap [expr {$ox0 - $x1}]
      set neighbour $other
    }
  }
  return [list $gap $neighbour]
}
set die [list $die_x0 $die_y0 $die_x1 $die_y1]
set narrow {}
set wide {}
set widths {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $pin_edge_masters} {
    set direction [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
    lassign [facing_gap $inst $direction $macros $die] gap neighbour
    lappend widths $gap
    if {$gap < $pin_channel_min} {
      lappend narrow [format "%s %.2f um" [$inst getName] $gap]
    }
  }
  if {$master_name in $block_masters} {
    foreach direction {west east} {
      lassign [facing_gap $inst $direction $macros $die] gap neighbour
      if {$neighbour ne "" && [[$neighbour getMaster] getName] in $block_masters} {
        lappend widths $gap
        if {$gap > $block_channel_max} {
          lappend wide [format "%s to %s %.2f um" [$inst getName] [$neighbour getName] $gap]
        }
      }
    }
    foreach other $macros {
      lassign [box $inst] x0 y0 x1 y1
      lassign [box $other] ox0 oy0 ox1 oy1
      if {$other ne $inst && [[$other getMaster] getName] in $block_masters && $ox0 < $x1 && $ox1 > $x0 && $oy1 <= $y0} {
        set gap [expr {$y0 - $oy1}]
        lappend widths $gap
        if {$gap > $block_channel_max} {
          lappend wide [format "%s above %s %.2f um" [$inst getName] [$other getName] $gap]
        }
      }
    }
  }
}
set widths [lsort -real $widths]
result channel_widths [expr {[llength $narrow] == 0 && [llength $wide] == 0 && [llength $widths] > 0}] \
  [format "%d channels from %.2f to %.2f um, %d pin channels under %.1f um %s, %d block channels over %.1f um %s" \
    [llength $widths] [lindex $widths 0] [lindex $widths end] \
    [llength $narrow] $pin_channel_min [lrange $narrow 0 3] \
    [llength $wide] $block_channel_max [lrange $wide 0 3]]

# Check routing layers against the limits
set stream [open $limits_file]
set limits [read $stream]
close $stream
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer] || \
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer]} {
  error "no \[routing\] layers in $limits_file"
}
set tech [ord::get_db_tech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high_pins {}
foreach term $signal_terms {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high_pins [$term getName]
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [dict keys $supply_layers]
set layers_ok [expr {$max_routing_layer eq $limit_layer && [llength $high_pins] == 0}]
if {$block_name eq "txd_port"} {
  set layers_ok [expr {$layers_ok && $supply_layers eq [list $limit_supply_layer]}]
  set supply_note "supply pins on $supply_layers"
} else {
  set supply_note "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "none (bump sources)"}]"
}
result routing_layers $layers_ok \
  "signals $min_routing_layer to $max_routing_layer, limit $limit_layer, [llength $high_pins] pins above it, $supply_note"

# Trace the scan chains from each scan_in port
# Each step searches through buffers and inverters (any cell of one input and
# one output) for the next scan input, a scan_out port or a scan_in pin of a block.
proc single_stage {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc scan_successor {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set outputs [lmap out [$inst getITerms] {
          expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? [$out getNet] : [continue]}
        }]
        if {$pin eq "SI"} {
          return [list flop [lindex $outputs 0]]
        }
        if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          set out [$inst findITerm "scan_out\[$bit\]"]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            return [list block [$out getNet]]
          }
        }
        if {![$master isBlock] && [single_stage $master]} {
          lappend next_frontier {*}$outputs
        }
      }
      foreach term [$net getBTerms] {
        if {[string match "scan_out*" [$term getName]] && [$term getIoType] eq "OUTPUT"} {
          return [list end [$term getName]]
        }
      }
    }
    set frontier $next_frontier
  }
  return [list stop ""]
}
set chains 0
set lengths {}
set broken {}
foreach term [$block getBTerms] {
  if {![string match "scan_in*" [$term getName]] || [$term getNet] eq "NULL"} {
    continue
  }
  set net [$term getNet]
  set flops 0
  set steps 0
  while {1} {
    lassign [scan_successor $net] kind next
    if {$kind in {flop block} && $next eq ""} {
      set kind stop
    }
    if {$kind eq "end"} {
      incr chains
      lappend lengths $flops
      break
    } elseif {$kind eq "stop" || [incr steps] > 200000} {
      lappend broken [$term getName]
      break
    }
    if {$kind eq "flop"} {
      incr flops
    }
    set net $next
  }
}
set lengths [lsort -integer $lengths]
result scan_chains [expr {$chains == $scan_chain_count && [llength $broken] == 0}] \
  "$chains chains of $scan_chain_count, lengths [lindex $lengths 0] to [lindex $lengths end] flops, [llength $broken] broken [lrange $broken 0 4]"

puts "floorplan check $block_name: $passed passed, $failed failed"
exit [expr {$failed > 0}]
