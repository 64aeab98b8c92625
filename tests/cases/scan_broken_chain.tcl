# Scan chain broken on purpose

read_db $::env(IN)
set block [ord::get_db_block]

# Take the scan input of one flop off its chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "scan_case: cut the scan input of [$inst getName]"
    break
  }
}
write_db $::env(OUT)
