# the placed netlist for the equivalence check
# Tap cells go, and so do the scan outputs, which the RTL ties low and the layout joins to the
# chains; their nets stay as wires.
read_db $::env(EQ_DB)
set block [ord::get_db_block]
foreach name $::env(EQ_REMOVE_PORTS) {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells {TAPCELL*} $::env(EQ_NET)
