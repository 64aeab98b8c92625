# Parasitics of a final layout

source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Extract once and write a file for each corner
# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics.
extract_parasitics -ext_model_file $::env(RC_RULES)
foreach file $::env(OUT_FILES) {
  write_spef $file
  puts "spef: wrote $file"
}
