# the changed top as a database, a netlist and the flow's own parasitics
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set results $::env(METAL_RESULTS)

# every signal net has one driver or one port
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } continue
  set drivers [llength [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } continue ; set iterm }]]
  set ports [llength [$net getBTerms]]
  if { $drivers + $ports == 0 && [llength [$net getITerms]] } {
    puts stderr "finish: [$net getName] has no driver"
    exit 1
  }
  if { $drivers > 1 } {
    puts stderr "finish: [$net getName] has $drivers drivers"
    exit 1
  }
}

write_db $results/mxu.odb
set physical [lsort -unique [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} } continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $physical $results/mxu.v

extract_parasitics -ext_model_file $::env(METAL_RCX_RULES)
write_spef $results/mxu.spef
