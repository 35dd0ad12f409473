# scan flip-flops
# Each plain rising-edge flip-flop is replaced by the scan flip-flop of the same size and threshold,
# under the same name. Both have QN alone, so the function is unchanged while scan_en is low. The
# masters differ in their pins, so the instance is made anew rather than swapped.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "scan swap: the design has no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> size flavour] } {
    if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
      error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if { $scan_master == "NULL" } {
    error "scan swap: no master SDFHx${size}_ASAP7_75t_$flavour"
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flip-flops now scan flip-flops"

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
