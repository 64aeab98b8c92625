# Merge arbiter whose valid register resets to x

set out $::env(OUT)
file mkdir $out

# Reset the full flag of the output registers to x in a copy of the RTL
set source [open rtl/merge_arbiter.sv]
set text [read $source]
close $source
set count [regsub {out_full\[slot\] <= 1'b0;} $text {out_full[slot] <= 1'bx;} text]
if {$count != 1} {
  puts "xprop_case: the reset of out_full was not found in rtl/merge_arbiter.sv"
  exit 1
}
set copy [open $out/merge_arbiter.sv w]
puts -nonewline $copy $text
close $copy

# File list of the testbench with the copy in place of the original
set list [open tb/bench.f]
set files [split [string trim [read $list]] \n]
close $list
set files [lmap file $files {expr {$file eq "rtl/merge_arbiter.sv" ? "$out/merge_arbiter.sv" : $file}}]
if {[lsearch -exact $files $out/merge_arbiter.sv] < 0} {
  puts "xprop_case: tb/bench.f does not list rtl/merge_arbiter.sv"
  exit 1
}
set copy [open $out/bench.f w]
puts $copy [join $files \n]
close $copy
puts "xprop_case: wrote $out/merge_arbiter.sv and $out/bench.f"
