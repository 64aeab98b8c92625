# SLVT share of one level

set limit 32.0
if {![info exists ::env(IN)] || ![file readable $::env(IN)]} {
  puts "slvt_share: database [expr {[info exists ::env(IN)] ? $::env(IN) : {(IN unset)}}] is missing"
  puts "slvt_share: FAIL, input missing"
  exit 1
}
read_db $::env(IN)
set block [ord::get_db_block]

# Count standard cells by threshold flavour, which ends each ASAP7 master
# name. Taps, fillers and decaps carry no logic and stay out of the count,
# while tie cells count.
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $flavours $suffix]} {
    lappend unknown $name
    continue
  }
  dict incr counts [dict get $flavours $suffix]
}
if {[llength $unknown] > 0} {
  puts "slvt_share: [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
  puts "slvt_share: FAIL, cells not counted"
  exit 1
}

# Share of SLVT among all counted cells
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt_share: FAIL, no standard cells in $::env(IN)"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "slvt_share: %-4s %7d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set level [$block getName]
if {$share > $limit} {
  puts [format "slvt_share: FAIL %s has %.1f%% SLVT cells of %d, limit %.0f%%" $level $share $total $limit]
  exit 1
}
puts [format "slvt_share: PASS %s has %.1f%% SLVT cells of %d, limit %.0f%%" $level $share $total $limit]
