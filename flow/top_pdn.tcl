# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M8 over the tiles' M6 straps
# The M6 straps of the strip and channels and the M8 straps of the whole die take the tiles' width,
# spacing and pitch, at the height of the tiles' own straps, so every tile strap has an M8 strap
# of its net right above it for the feed stacks.
set block [ord::get_db_block]
set bottoms {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY] } {
          lappend bottoms [expr { $inst_y + [$box yMin] }]
        }
      }
    }
  }
  break
}
if { [llength $bottoms] < 4 } {
  error "pdn: no tile with M6 supply straps"
}
set bottoms [lsort -integer -unique $bottoms]
set strap_width [ord::microns_to_dbu 0.288]
set strap_pitch [expr { [lindex $bottoms 2] - [lindex $bottoms 0] }]
set core_bottom [[$block getCoreArea] yMin]
set offset [ord::dbu_to_microns [expr { ([lindex $bottoms 0] - $core_bottom + $strap_width / 2) % $strap_pitch }]]
set pitch [ord::dbu_to_microns $strap_pitch]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 3.456 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M8 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
