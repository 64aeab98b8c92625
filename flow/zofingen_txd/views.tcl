# Top views for the chip

source [file join [file dirname [info script]] setup.tcl]

# Choose the view, the mode and the stage it is written from
# VIEW is lef for the abstract, or ss, tt or ff for the timing model of that
# corner in MODE. Each corner runs in a session of its own, because with
# several corners loaded every model takes the slow corner's clock to output.
set view [string tolower [setting VIEW ss]]
set mode [setting MODE func]
set stage [setting VIEW_STAGE 6_final]
set views_dir [setting VIEWS_DIR $results_dir/views]
file mkdir $views_dir
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Write the abstract
if {$view eq "lef"} {
  read_db $results_dir/$stage.odb
  set block [ord::get_db_block]

  # Give each supply a pin on every one of its M9 straps
  # The grid is fed from bumps and the layout has no supply pins, so the
  # chip sees the straps on which its bumps land.
  set top_layer [[ord::get_db_tech] findLayer M9]
  foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "views: no supply net $net_name"
    }
    if {[$block findBTerm $net_name] ne "NULL"} {
      error "views: $net_name has a pin already"
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        odb::dbBox_create $bpin $top_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr straps
      }
    }
    $bpin setPlacementStatus FIRM
    if {$straps == 0} {
      error "views: $net_name has no M9 strap"
    }
    puts "views: $net_name pin on $straps M9 straps"
  }

  # Block every layer in use over the whole block
  # M8 and M9 carry only the block's grid, so the chip routes no signal there.
  set lef_file [setting OUT $views_dir/$design_name.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: $lef_file from $stage"
  exit
}

# Read the corner's libraries
if {$view ni {ss tt ff}} {
  error "views: VIEW is $view, not lef, ss, tt or ff"
}
if {$mode ni {func shift}} {
  error "views: MODE is $mode, not func or shift"
}
set corner_libs [string map [list _SS_ _[string toupper $view]_] $slow_libs]
lappend corner_libs {*}[string map [list _ss.lib _$view.lib] $macro_libs]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $results_dir/$stage.odb

# Time the stage in the mode without input drivers
# A driver on a clock port would enter every arc of the model, and the chip
# brings its own drivers. Each view writes a copy of its own, since the
# views may run side by side.
set view_sdc $views_dir/views_${mode}_$view.sdc
set input [open constraints/$design_name.$mode.sdc]
set output [open $view_sdc w]
while {[gets $input line] >= 0} {
  if {![string match *set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl
if {![file exists $results_dir/$stage.spef]} {
  error "views: $results_dir/$stage.spef is missing"
}
read_spef $results_dir/$stage.spef

# Write the timing model
set lib_file [setting OUT $views_dir/${design_name}_${mode}_$view.lib]
write_timing_model -library_name ${design_name}_${mode}_$view -cell_name $design_name $lib_file

# Set each clock's largest insertion to its registers' mean
# A chip's tree builder balances the block against the largest insertion
# that the model gives, which the block's deepest leaves set, and the port
# budgets count from the mean register arrival. The data arcs keep the
# latencies that they have.
set stream [open $lib_file]
set text [read $stream]
close $stream
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set mean [mean_clock_arrival $clock_name]
  set pin_start [string first "pin(\"$clock_name\")" $text]
  set start [string first "timing_type : max_clock_tree_path;" $text $pin_start]
  if {$pin_start < 0 || $start < 0} {
    error "views: $lib_file has no max_clock_tree_path on $clock_name"
  }
  set end [string first "\n      \}\n" $text $start]
  set block [string range $text $start $end]
  if {![regexp {cell_rise\(\S+\) \{\s*values\("([-\d.]+),} $block -> largest]} {
    error "views: no cell_rise table in the max_clock_tree_path of $clock_name"
  }
  set offset [expr {$largest - $mean}]
  set shifted $block
  foreach table [regexp -all -inline {values\("[^"]*"\)} $block] {
    regexp {values\("([^"]*)"\)} $table -> numbers
    set moved [join [lmap value [split $numbers ,] {format %.2f [expr {$value - $offset}]}] ,]
    set shifted [string map [list $table "values(\"$moved\")"] $shifted]
  }
  set text [string replace $text $start $end $shifted]
  puts [format "views: %s mean register arrival %.1f ps, largest clock tree path %.1f ps moved to it" \
    $clock_name $mean $largest]
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
puts "views: $lib_file from $stage in $mode at $view"
