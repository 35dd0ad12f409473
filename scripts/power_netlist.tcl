read_db $::env(POWER_DB)

# fill, tap and decap cells have no signal pins and no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
