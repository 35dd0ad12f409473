source [file dirname [info script]]/pin_slots.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set margin [ord::microns_to_dbu 1.0]

# west and east edges
# Each slot holds a west pin and its east partner at the same height, so that facing pins of
# neighbouring tiles share a track. Slots alternate between M4 and M6; an M6 slot that meets a
# supply strap moves to M4. The two scan chains take the first two slots, so that the turn from
# scan_out_e into scan_in_w at the east margin, and the strip's two scan links on the west, are
# short wires between adjacent pins.
set pairs [list {scan_in_e scan_out_e} {scan_out_w scan_in_w}]
foreach {west east} {ab_in ab_out ab_ctl_in ab_ctl_out mx_rst_n rst_n_east dn_out dn_in dn_out_tag dn_in_tag} {
  foreach west_bit [port_bits $block $west] east_bit [port_bits $block $east] {
    lappend pairs [list $west_bit $east_bit]
  }
}

set layer_tracks(M4) [layer_tracks $block M4]
set layer_tracks(M6) [layer_tracks $block M6]
set spans(M4) [supply_spans $block M4 0 [ord::microns_to_dbu 0.072]]
set spans(M6) [supply_spans $block M6 0 [ord::microns_to_dbu 0.072]]
set taken(M4) {}
set taken(M6) {}
set step [expr { double($height - 2 * $margin) / ([llength $pairs] - 1) }]
set slot 0
foreach pair $pairs {
  set place [expr { round($height - $margin - $slot * $step) }]
  set layer [expr { $slot % 2 ? "M6" : "M4" }]
  set track [free_track $layer_tracks($layer) $spans($layer) $taken($layer) $place [expr { $step / 2 }] 16]
  if { $track < 0 } {
    set layer M4
    set track [free_track $layer_tracks($layer) $spans($layer) $taken($layer) $place [expr { $step / 2 }] 12]
  }
  if { $track < 0 } {
    error "pins: no free track near [ord::dbu_to_microns $place] um for $pair"
  }
  dict set taken($layer) $track 1
  set y [ord::dbu_to_microns $track]
  place_pin -pin_name [lindex $pair 0] -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $pair 1] -layer $layer -location [list [ord::dbu_to_microns $width] $y] -force_to_die_boundary
  incr slot
}

# north and south edges
# col_out leaves at the x of its col_in partner. The middle of the south edge is kept for mx_clk
# and scan_en, which the top brings up from the H-tree and the scan enable tree.
set pairs {}
foreach {north south} {col_in col_out col_in_tag col_out_tag} {
  foreach north_bit [port_bits $block $north] south_bit [port_bits $block $south] {
    lappend pairs [list $north_bit $south_bit]
  }
}
set tracks [layer_tracks $block M5]
set spans_m5 [supply_spans $block M5 1 [ord::microns_to_dbu 0.072]]
set middle [expr { $width / 2 }]
set gap [ord::microns_to_dbu 2.0]
set taken_m5 {}
foreach name {mx_clk scan_en} place [list $middle [expr { $middle + $gap / 2 }]] {
  set track [free_track $tracks $spans_m5 $taken_m5 $place $gap 12]
  dict set taken_m5 $track 1
  place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $track] 0] -force_to_die_boundary
}
set west_count [expr { ([llength $pairs] + 1) / 2 }]
set east_count [expr { [llength $pairs] - $west_count }]
set west_step [expr { double($middle - $gap - 2 * $margin) / ($west_count - 1) }]
set east_step [expr { double($width - $middle - $gap - 2 * $margin) / ($east_count - 1) }]
set slot 0
foreach pair $pairs {
  if { $slot < $west_count } {
    set place [expr { round($margin + $slot * $west_step) }]
    set reach [expr { $west_step / 2 }]
  } else {
    set place [expr { round($middle + $gap + $margin + ($slot - $west_count) * $east_step) }]
    set reach [expr { $east_step / 2 }]
  }
  set track [free_track $tracks $spans_m5 $taken_m5 $place $reach 12]
  if { $track < 0 } {
    error "pins: no free M5 track near [ord::dbu_to_microns $place] um for $pair"
  }
  dict set taken_m5 $track 1
  set x [ord::dbu_to_microns $track]
  place_pin -pin_name [lindex $pair 0] -layer M5 -location [list $x [ord::dbu_to_microns $height]] -force_to_die_boundary
  place_pin -pin_name [lindex $pair 1] -layer M5 -location [list $x 0] -force_to_die_boundary
  incr slot
}

if { ![all_pins_placed] } {
  error "pins: some ports of the tile have no place"
}
