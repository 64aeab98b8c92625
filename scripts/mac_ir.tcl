# Static drop at the MAC supply pins

package require csv

set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "build/signoff/zofingen_txd/ir"}]
set mac_view [expr {[info exists ::env(MAC_VIEW)] ? $::env(MAC_VIEW) : "views/rx_mac_quad_tt.lib"}]
set mac_instance u_mac
set mac_limit 3.0
set top_share 2.0

proc give_up {text} {
  puts "mac_ir: $text"
  puts "mac_ir: FAIL, the check could not run"
  exit 1
}

# Take the supply from the MAC's typical view, the corner of the drop analysis
if {![file readable $mac_view]} {
  give_up "MAC view $mac_view is missing"
}
set stream [open $mac_view]
set found [regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream] -> supply]
close $stream
if {!$found} {
  give_up "no nom_voltage in $mac_view"
}
puts "mac_ir: supply $supply V from $mac_view, drops from $ir_dir"

# Worst drop at the MAC and over the whole top, for each rail
set failures {}
foreach {net level} [list VDD $supply VSS 0.0] {
  set path $ir_dir/$net.voltage.csv
  if {![file readable $path]} {
    give_up "$path is missing"
  }
  set stream [open $path]
  set header [csv::split [gets $stream]]
  foreach column {Instance Voltage} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
      give_up "$path has no column $column"
    }
  }
  set rows 0
  set mac_rows 0
  set mac_drop -1.0
  set top_drop -1.0
  while {[gets $stream line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set row [csv::split $line]
    set instance [string map {\\ {}} [lindex $row $index(Instance)]]
    set voltage [lindex $row $index(Voltage)]
    if {![string is double -strict $voltage]} {
      give_up "unread line in $path: $line"
    }
    set drop [expr {abs($voltage - $level)}]
    incr rows
    if {$drop > $top_drop} {
      set top_drop $drop
      set top_at $instance
    }
    if {$instance eq $mac_instance} {
      incr mac_rows
      set mac_drop [expr {max($mac_drop, $drop)}]
    }
  }
  close $stream
  if {$rows == 0} {
    give_up "$path holds no voltages"
  }
  if {$mac_rows == 0} {
    give_up "$path has no row of $mac_instance"
  }

  # report
  set mac_pct [expr {100.0 * $mac_drop / $supply}]
  set top_pct [expr {100.0 * $top_drop / $supply}]
  puts [format "mac_ir: %s at %s, %d rows: %.2f mV, %.2f%% of the supply, limit %.1f%%" \
    $net $mac_instance $mac_rows [expr {1e3 * $mac_drop}] $mac_pct $mac_limit]
  puts [format "mac_ir: %s worst over the top: %.2f mV, %.2f%% at %s, the top's share is %.1f%%" \
    $net [expr {1e3 * $top_drop}] $top_pct $top_at $top_share]
  if {$mac_pct > $mac_limit} {
    lappend failures $net
  }
}

# verdict
if {[llength $failures] > 0} {
  puts "mac_ir: FAIL at the MAC supply pins on [join $failures { and }]"
  exit 1
}
puts "mac_ir: PASS"
