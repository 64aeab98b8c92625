# Partition views for the top

source [file join [file dirname [info script]] setup.tcl]

# Choose the view and the stage it is written from
# VIEW is lef for the abstract, or ss, tt or ff for the timing view of that
# corner. Each corner runs in a session of its own, because with several
# corners loaded every view takes the slow corner's clock to output.
set view [string tolower [setting VIEW ss]]
set stage [setting VIEW_STAGE 6_final]
set views_dir [setting VIEWS_DIR $results_dir/views]
file mkdir $views_dir
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Write the abstract
# Pins stand on M4 and M5 and the supply pins on the M6 straps, so every
# layer in use up to M6 is blocked over the whole partition.
if {$view eq "lef"} {
  read_db $results_dir/$stage.odb
  set lef_file [setting OUT $views_dir/$design_name.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: $lef_file from $stage"
  exit
}

# Read the corner's libraries
if {$view ni {ss tt ff}} {
  error "views: VIEW is $view, not lef, ss, tt or ff"
}
foreach lib [concat [string map [list _SS_ _[string toupper $view]_] $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/$stage.odb

# Time the stage without input drivers
# A driver on core_clk would enter every arc of the view, and the top brings
# its own drivers. Each corner writes a copy of its own, since the corners
# may run side by side.
set view_sdc $views_dir/views_$view.sdc
set input [open $sdc_file]
set output [open $view_sdc w]
while {[gets $input line] >= 0} {
  if {![string match *set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
if {$stage >= "4_cts"} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $platform_dir/setRC.tcl
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
} elseif {[regexp {^(5_route|6_)} $stage]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing view
set lib_file [setting OUT $views_dir/${design_name}_$view.lib]
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $lib_file

# Set the view's largest clock insertion to the registers' mean
# The top's tree builder balances its registers against the largest
# insertion that the view gives, which a few deep leaves set some 80 ps
# after the partition's mean. The top's registers then stood that far
# behind the partition's and over the 640 ps cap. The data arcs keep the
# latencies that they have.
if {$stage >= "4_cts"} {
  set mean [mean_clock_arrival core_clk]
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "timing_type : max_clock_tree_path;" $text]
  if {$start < 0} {
    error "views: $lib_file has no max_clock_tree_path"
  }
  set end [string first "\n      \}\n" $text $start]
  set block [string range $text $start $end]
  if {![regexp {cell_rise\(\S+\) \{\s*values\("([-\d.]+),} $block -> largest]} {
    error "views: no cell_rise table in the max_clock_tree_path of $lib_file"
  }
  set offset [expr {$largest - $mean}]
  set shifted $block
  foreach table [regexp -all -inline {values\("[^"]*"\)} $block] {
    regexp {values\("([^"]*)"\)} $table -> numbers
    set moved [join [lmap value [split $numbers ,] {format %.2f [expr {$value - $offset}]}] ,]
    set shifted [string map [list $table "values(\"$moved\")"] $shifted]
  }
  set text [string replace $text $start $end $shifted]
  set stream [open $lib_file w]
  puts -nonewline $stream $text
  close $stream
  puts [format "views: mean register clock arrival %.1f ps, largest clock tree path %.1f ps moved to it" $mean $largest]
}
puts "views: $lib_file from $stage at $view"
