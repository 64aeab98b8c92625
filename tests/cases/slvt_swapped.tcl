# Level with too many SLVT cells

read_db $::env(IN)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set db [ord::get_db]

# Swap two cells in five to their SLVT twins, which puts the level near 40%.
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[incr index] % 5 >= 2} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_case: $swapped cells swapped to SLVT"
write_db $::env(OUT)
