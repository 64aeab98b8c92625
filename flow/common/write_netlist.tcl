# Netlist of a saved stage

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN)

# Leave out cells without function, which the equivalence check cannot read.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
