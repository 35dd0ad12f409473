# the changed top as a database, a netlist and the flow's own parasitics
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
set results $::env(METAL_RESULTS)

# The flow's database holds the supply pins after the signal pins, while its DEF lists them first.
# The database is read from a copy with the supply pins last, so that the views written from it
# keep release 1.4's order.
set channel [open $::env(METAL_DEF)]
set lines [split [read -nonewline $channel] \n]
close $channel
set first [lsearch -regexp $lines {^PINS [0-9]+ ;$}]
set last [lsearch -exact $lines {END PINS}]
set signal_pins {}
set supply_pins {}
set supply 0
foreach line [lrange $lines [expr { $first + 1 }] [expr { $last - 1 }]] {
  if { [regexp {^    - } $line] } {
    set supply [regexp {\+ USE (POWER|GROUND)} $line]
  }
  if { $supply } {
    lappend supply_pins $line
  } else {
    lappend signal_pins $line
  }
}
if { ![llength $supply_pins] } {
  puts stderr "finish: no supply pins in $::env(METAL_DEF)"
  exit 1
}
set channel [open $results/mxu_database.def w]
puts $channel [join [concat [lrange $lines 0 $first] $signal_pins $supply_pins [lrange $lines $last end]] \n]
close $channel
read_def $results/mxu_database.def
set block [ord::get_db_block]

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
