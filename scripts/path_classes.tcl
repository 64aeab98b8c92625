# Failing paths by class

source [file join [file dirname [info script]] .. flow zofingen_txd setup.tcl]
set stage [setting STAGE 4_cts]
if {$stage >= "4_cts"} {
  set ::clock_tree_built 1
}
load_design $stage
set_wire_rc -clock -layer M5
estimate_parasitics -[setting PARASITICS placement]

# Name a pin's class by its first two levels of hierarchy
proc pin_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[.*} $name {} name
    return "port $name"
  }
  set inst [get_full_name [get_property $pin instance]]
  set parts [split [string map {\\ ""} $inst] .]
  if {[llength $parts] < 2} {
    return "(top cell)"
  }
  regsub -all {\[\d+\]} [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .] {[]} class
  return $class
}

# Group the worst path of each failing endpoint
foreach {kind flag} {setup max hold min} {
  set paths [find_timing_paths -path_delay $flag -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
  array unset count
  array unset worst
  foreach path $paths {
    set key "[pin_class [get_property $path startpoint]] -> [pin_class [get_property $path endpoint]]"
    set slack [get_property $path slack]
    incr count($key)
    if {![info exists worst($key)] || $slack < $worst($key)} {
      set worst($key) $slack
    }
  }
  puts "path classes, $kind at $stage: [llength $paths] failing endpoints"
  set keys [lsort -real -index 0 [lmap key [array names count] {list $worst($key) $key}]]
  foreach entry $keys {
    set key [lindex $entry 1]
    puts [format "  %8.1f ps %6d  %s" $worst($key) $count($key) $key]
  }
}
