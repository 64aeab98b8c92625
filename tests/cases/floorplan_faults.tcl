# Floorplan faults for the floorplan check

source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Turn the first macro upside down
set macro [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
puts "fault: [$macro getName] turned to R180"

# Put a standard cell against the east side of that macro
set box [$macro getBBox]
set cell [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] || [string match TAP* [[$inst getMaster] getName]] ? [continue] : $inst}
}] 0]
$cell setLocation [expr {[$box xMax] + [ord::microns_to_dbu 0.1]}] [$box yMin]
puts "fault: [$cell getName] moved beside [$macro getName]"

# Move a south pin to the north edge
set south [lsearch -inline -index 1 $pin_sides bottom]
set term [$block findBTerm [get_full_name [lindex [get_ports [lindex $south 0]] 0]]]
foreach pin [$term getBPins] {
  foreach shape [$pin getBoxes] {
    set layer [$shape getTechLayer]
    set width [$shape getDX]
    set height [$shape getDY]
    set x [$shape xMin]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus FIRM
puts "fault: [$term getName] moved to the north edge"

write_def $::env(OUT)
puts "wrote $::env(OUT)"
