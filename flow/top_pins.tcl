source [file dirname [info script]]/pin_slots.tcl

# every port on the west edge
# The A pair of tile row R (op_data[32R+31:32R]) and that row's scan chain enter at the height of
# the row. B, the control, the clock and the drain stream enter about the middle of the edge,
# beside the decoder and the drain buffer. The strip's own chains 4 and 5 run from the north end to
# the middle and from the middle to the south end. Pins alternate between M4 and M6 tracks, and an
# M6 pin keeps off the supply straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set height [$die yMax]
set middle [expr { $height / 2 }]
set rows {}
foreach inst [$block getInsts] {
  if { [regexp {^u_tile_([0-9]+)_0$} [$inst getName] -> row] } {
    set box [$inst getBBox]
    dict set rows $row [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}

# groups of pins: centre, pitch, names
set op_data [port_bits $block op_data]
set groups {}
dict for { row centre } $rows {
  lappend groups [list $centre 0.6 [concat [lrange $op_data [expr { 32 * $row }] [expr { 32 * $row + 31 }]] \
    [list scan_in\[$row\] scan_out\[$row\]]]]
}
set middle_pins [concat [lrange $op_data 128 255] {op_valid} [port_bits $block op_type] {op_ready mx_rst_n mx_clk scan_en st_busy st_error dr_ready dr_valid} \
  [port_bits $block dr_kind] [port_bits $block dr_index] [port_bits $block dr_data]]
lappend groups [list $middle 0.25 $middle_pins]
set north [expr { $height - [ord::microns_to_dbu 3.0] }]
set south [ord::microns_to_dbu 3.0]
set quarter [expr { $middle / 2 }]
lappend groups [list $north 1.0 {scan_in[4]}]
lappend groups [list [expr { $middle + $quarter }] 1.0 {scan_out[4]}]
lappend groups [list [expr { $middle - $quarter }] 1.0 {scan_in[5]}]
lappend groups [list $south 1.0 {scan_out[5]}]

set layer_tracks(M4) [layer_tracks $block M4]
set layer_tracks(M6) [layer_tracks $block M6]
set spans(M4) [supply_spans $block M4 0 [ord::microns_to_dbu 0.072]]
set spans(M6) [supply_spans $block M6 0 [ord::microns_to_dbu 0.072]]
set taken(M4) {}
set taken(M6) {}
set placed 0
foreach group $groups {
  lassign $group centre pitch names
  set step [ord::microns_to_dbu $pitch]
  set first [expr { $centre + ([llength $names] - 1) * $step / 2 }]
  foreach name $names {
    set place $first
    set first [expr { $first - $step }]
    set layer [expr { [incr placed] % 2 ? "M6" : "M4" }]
    set track [free_track $layer_tracks($layer) $spans($layer) $taken($layer) $place $step 16]
    if { $track < 0 } {
      set layer [expr { $layer eq "M6" ? "M4" : "M6" }]
      set track [free_track $layer_tracks($layer) $spans($layer) $taken($layer) $place $step 16]
    }
    if { $track < 0 } {
      error "pins: no free track near [ord::dbu_to_microns $place] um for $name"
    }
    dict set taken($layer) $track 1
    place_pin -pin_name $name -layer $layer -location [list 0 [ord::dbu_to_microns $track]] -force_to_die_boundary
  }
}
if { ![all_pins_placed] } {
  error "pins: some ports of the top have no place"
}
