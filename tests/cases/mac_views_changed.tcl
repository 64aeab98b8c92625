# MAC views with one figure changed

set out $::env(OUT)
set figure $::env(FIGURE)
file mkdir $out

# Copy the abstract and the timing views
foreach name {rx_mac_quad.lef rx_mac_quad_ss.lib rx_mac_quad_tt.lib rx_mac_quad_ff.lib} {
  file copy -force views/$name $out/$name
}

# Change the figure in its copy
switch $figure {
  m7_obstruction {
    set file $out/rx_mac_quad.lef
    set pattern "LAYER M7 ;\n      RECT 0.000 0.000 160.000 80.000 ;\n"
    set replacement "LAYER M7 ;\n      RECT 0.000 0.000 160.000 40.000 ;\n"
  }
  ff_hold {
    set file $out/rx_mac_quad_ff.lib
    set hold "rise_constraint (scalar) { values (\"25.0\"); }\n        fall_constraint (scalar) { values (\"25.0\"); }"
    set pattern "timing_type : hold_rising ;\n        $hold"
    set replacement "timing_type : hold_rising ;\n        [string map {25.0 20.0} $hold]"
  }
  default {
    puts "mac_views_case: no figure $figure"
    exit 1
  }
}
set stream [open $file]
set text [read $stream]
close $stream
set count [expr {([string length $text] - [string length [string map [list $pattern ""] $text]]) / [string length $pattern]}]
set text [string map [list $pattern $replacement] $text]
if {$count == 0} {
  puts "mac_views_case: $figure not found in $file"
  exit 1
}
set stream [open $file w]
puts -nonewline $stream $text
close $stream
puts "mac_views_case: $figure changed $count times in $file"
