# tile views for the top, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output. The
# constraints name no driving cell, which would be counted into every arc.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name mxu_tile $::env(VIEW_LIB)
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
