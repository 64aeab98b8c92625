# Layout picture

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set def_file [setting DEF $results_dir/3_place.def]
set image_file [setting IMAGE [file rootname $def_file].png]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros and pins
# The supply straps and rails would cover the cells at this scale.
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / [setting IMAGE_SIZE 4000]}]
save_image -resolution $microns_per_pixel \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $image_file
puts "wrote $image_file"
