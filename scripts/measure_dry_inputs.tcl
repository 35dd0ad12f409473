foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_def $::env(MEASURE_DEF)

# netlist without physical cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } {
    lappend physical [[$inst getMaster] getName]
  }
}
file mkdir [file dirname $::env(MEASURE_VERILOG)]
write_verilog -remove_cells [lsort -unique $physical] $::env(MEASURE_VERILOG)

# estimated parasitics in place of an extraction
# Wires are estimated from the placement with the platform's layer resistance and capacitance, so the
# figures that come from this file are a dry run of the measurement, not a result.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
puts "wrote $::env(MEASURE_VERILOG) and $::env(MEASURE_SPEF) from $::env(MEASURE_DEF)"
