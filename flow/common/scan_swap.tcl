# Scan flop swap

# Work in a scope of its own, since the calling stage script shares the
# global one.
apply {{} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_port [$block findBTerm scan_en]
  set scan_enable [$scan_port getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
  }

  # Every DFFHQN flop takes its SDFH twin of the same drive and flavour. The
  # twins have more pins, so each flop is rebuilt under its own name with its
  # connections, rather than given a new master in place.
  set swapped 0
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend others "[$inst getName] ($master)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Full scan: a flop or latch without a twin would leave a gap in the chains.
  if {[llength $others] > 0} {
    puts "scan_swap: [llength $others] sequential cells have no scan twin:"
    foreach other [lrange $others 0 19] {
      puts "  $other"
    }
    error "scan_swap: flops without a scan twin"
  }
  puts "scan_swap: $swapped flops swapped to SDFH, scan enable on [$scan_enable getName]"
}}
