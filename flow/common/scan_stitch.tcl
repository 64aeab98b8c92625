# Scan chain stitch

# Work in a scope of its own, since the calling stage script shares the
# global one.
apply {{} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  source [file join [file dirname [info script]] scan_domains.tcl]
  set fanout 24
  set buffer_cell BUFx4f_ASAP7_75t_R

  # Cut a set of items {object x y} into groups of at most size by location:
  # vertical stripes, each cut from the bottom up.
  proc location_groups {items size} {
    set count [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    set stripes [expr {max(1, int(ceil(sqrt($groups))))}]
    set by_x [lsort -integer -index 1 $items]
    set result {}
    for {set s 0} {$s < $stripes} {incr s} {
      set first [expr {$s * $count / $stripes}]
      set last [expr {($s + 1) * $count / $stripes - 1}]
      set stripe [lsort -integer -index 2 [lrange $by_x $first $last]]
      for {set i 0} {$i < [llength $stripe]} {incr i $size} {
        lappend result [lrange $stripe $i [expr {$i + $size - 1}]]
      }
    }
    return $result
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Remove cells that drove only what the stitch took away, such as the tie
  # cells and port buffers of the scan outputs before stitching.
  proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          return
        }
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      foreach input [lsort -unique $inputs] {
        drop_unloaded $input
      }
    } elseif {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # scan flops by domain, with their places
  set lost {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain ""
    if {$clock_net ne "NULL"} {
      set domain [clock_root $clock_net]
    }
    if {![dict exists $scan_domains $domain]} {
      lappend lost "[$inst getName] (clock from '$domain')"
      continue
    }
    lassign [center $inst] x y
    lappend flops($domain) [list $inst $x $y]
  }
  if {[llength $lost] > 0} {
    puts "scan_stitch: [llength $lost] scan flops are on no chained clock:"
    foreach item [lrange $lost 0 19] {
      puts "  $item"
    }
    error "scan_stitch: scan flops outside the chained clocks"
  }

  # Walk a set of flops {inst u v} away from the edge at v = 0 in bands that
  # alternate direction. A band holds about sqrt(n * width / depth) flops,
  # which keeps the wire short.
  proc serpentine {items} {
    if {[llength $items] == 0} {
      return {}
    }
    set items [lsort -integer -index 2 $items]
    set us [lsort -integer [lmap item $items {lindex $item 1}]]
    set vs [lmap item $items {lindex $item 2}]
    set width [expr {max(1, [lindex $us end] - [lindex $us 0])}]
    set depth [expr {max(1, [lindex $vs end] - [lindex $vs 0])}]
    set band [expr {max(1, int(sqrt([llength $items] * double($width) / $depth)))}]
    set order {}
    set forward 1
    for {set i 0} {$i < [llength $items]} {incr i $band} {
      set row [lsort -integer -index 1 [lrange $items $i [expr {$i + $band - 1}]]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set forward [expr {!$forward}]
    }
    return $order
  }

  # Order each domain's flops into its chains. The chains open towards the
  # die edge nearest their scan ports: each takes one stripe across that
  # edge, runs out along the first half of the stripe and back along the
  # other, so that both ends lie near the ports.
  set die [$block getDieArea]
  set chains {}
  foreach {domain indices} $scan_domains {
    if {![info exists flops($domain)]} {
      error "scan_stitch: no scan flops on $domain"
    }
    set sum_x 0
    set sum_y 0
    set ports 0
    foreach index $indices {
      foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
          error "scan_stitch: no port $name"
        }
        set box [$port getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr ports
      }
    }
    set port_x [expr {$sum_x / $ports}]
    set port_y [expr {$sum_y / $ports}]
    set edges [list \
      [list south [expr {$port_y - [$die yMin]}]] \
      [list north [expr {[$die yMax] - $port_y}]] \
      [list west [expr {$port_x - [$die xMin]}]] \
      [list east [expr {[$die xMax] - $port_x}]]]
    set edge [lindex [lsort -integer -index 1 $edges] 0 0]

    # u runs along that edge and v away from it
    set members {}
    foreach item $flops($domain) {
      lassign $item inst x y
      switch $edge {
        south {set u $x; set v [expr {$y - [$die yMin]}]}
        north {set u $x; set v [expr {[$die yMax] - $y}]}
        west {set u $y; set v [expr {$x - [$die xMin]}]}
        east {set u $y; set v [expr {[$die xMax] - $x}]}
      }
      lappend members [list $inst $u $v]
    }
    set members [lsort -integer -index 1 $members]
    set count [llength $members]
    set chain_count [llength $indices]
    for {set c 0} {$c < $chain_count} {incr c} {
      set first [expr {$c * $count / $chain_count}]
      set last [expr {($c + 1) * $count / $chain_count - 1}]
      set middle [expr {($first + $last + 1) / 2}]
      set out [serpentine [lrange $members $first [expr {$middle - 1}]]]
      set back [lreverse [serpentine [lrange $members $middle $last]]]
      lappend chains [list [lindex $indices $c] $domain [concat $out $back]]
    }
    puts "scan_stitch: $domain chains open to the $edge edge"
  }

  # A synchronizer's first stage never ends a chain, since the crossing
  # check would then see it drive a port. Each one is moved to just ahead of
  # its own second stage, which shifts next to it in the same clock.
  set first_stage {^(.*[./])?meta(\$.*)?$}
  set moved 0
  set result {}
  foreach chain $chains {
    lassign $chain index domain order
    foreach inst $order {
      set name [$inst getName]
      if {![regexp $first_stage $name -> prefix suffix]} {
        continue
      }
      set second [$block findInst "${prefix}q$suffix"]
      set at [lsearch -exact $order $inst]
      set order [lreplace $order $at $at]
      set to [expr {$second eq "NULL" ? -1 : [lsearch -exact $order $second]}]
      if {$to < 0} {
        set to [expr {[llength $order] / 2}]
      }
      set order [linsert $order $to $inst]
      incr moved
    }
    if {[regexp $first_stage [[lindex $order end] getName]]} {
      error "scan_stitch: chain $index ends on a synchronizer's first stage"
    }
    lappend result [list $index $domain $order]
  }
  set chains $result

  # connect scan_in[c] -> SI ... QN -> SI ... QN -> scan_out[c]
  foreach chain $chains {
    lassign $chain index domain order
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan_stitch: no scan port for chain $index"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_port connect $previous
    }
    set position 0
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
        $output connect $previous
      }
      incr position
    }
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      drop_unloaded $old
    }
    $out_port connect $previous
  }

  # Buffer tree for scan_en, built bottom up by location.
  set scan_enable [[$block findBTerm scan_en] getNet]
  set buffer_master [$db findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} {
    error "scan_stitch: no buffer $buffer_cell"
  }
  set items {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
    }
  }
  set sinks [llength $items]
  set level 0
  set buffers 0
  while {[llength $items] > $fanout} {
    set next {}
    set group_index 0
    foreach group [location_groups $items $fanout] {
      set name "scan_en_l${level}_$group_index"
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buf"]
      set net [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr group_index
      incr buffers
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $scan_enable
  }
  puts "scan_stitch: scan_en drives $sinks pins through $buffers buffers in $level levels"

  # chain report, with the length of the hops from flop to flop
  set microns [$block getDbUnitsPerMicron]
  set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
  puts $report "# chain clock flops hops_um first last"
  foreach chain $chains {
    lassign $chain index domain order
    set length 0
    lassign [center [lindex $order 0]] last_x last_y
    foreach inst $order {
      lassign [center $inst] x y
      incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }
    set hops [expr {round(double($length) / $microns)}]
    puts $report "$index $domain [llength $order] $hops [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "scan_stitch: chain $index on $domain, [llength $order] flops, $hops um from flop to flop"
  }
  close $report
  puts "scan_stitch: [llength $chains] chains, $moved synchronizer first stages placed ahead of their second stage"
}}
