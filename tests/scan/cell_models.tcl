# Cell models from Liberty

# Build a model of every cell from its Liberty function. Clock gates have
# none there, so each gets the usual latch-and-AND model below.
set out $::env(OUT)
set gates {}
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    puts "cell_models: Liberty $lib is missing"
    exit 1
  }
  yosys read_liberty -ignore_miss_func $lib
  set stream [open "| gzip -cdf $lib"]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(ICG[^ ")]*)"?\s*\)} $line -> name]} {
      lappend gates $name
    }
  }
  close $stream
}
yosys write_verilog -noattr $out

# Append the clock gates
set models [open $out a]
foreach name [lsort -unique $gates] {
  puts $models "
module $name (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $models
puts "cell_models: wrote $out with [llength [lsort -unique $gates]] clock gates"
