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
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the routed tile
# The constraints set loads, which a session times wrongly until parasitics are read again after
# them, so the extraction is written out and read back behind the constraints.
set spef [file rootname $::env(VIEW_LIB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# gate inputs on one net, timed as sign-off times them
source $::env(VIEW_TIMING_TCL)

file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name mxu_tile $::env(VIEW_LIB)
# The abstract's obstructions reach 23 nm past the north and south edges, over the M5 pins there,
# and the top's router then finds no way into those pins (DRT-0073). They are clipped to the
# outline, so that the top and the hand-off read the same LEF.
proc clip_obstructions { source target } {
  set in [open $source]
  set lines [split [read -nonewline $in] \n]
  close $in
  set out [open $target w]
  set obstructions 0
  set clipped 0
  foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height
    if { [regexp {^\s*OBS\s*$} $line] } {
      set obstructions 1
    } elseif { $obstructions && [regexp {^\s*END\s*$} $line] } {
      set obstructions 0
    } elseif { $obstructions && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2] } {
      set box [list [expr { max(0, min($width, $x1)) }] [expr { max(0, min($height, $y1)) }] \
        [expr { max(0, min($width, $x2)) }] [expr { max(0, min($height, $y2)) }]]
      if { $box ne [list $x1 $y1 $x2 $y2] } {
        incr clipped
      }
      set line "$lead[join $box { }] ;"
    }
    puts $out $line
  }
  close $out
  puts "views: $clipped obstructions clipped to the outline"
}

if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).bloated
  clip_obstructions $::env(VIEW_LEF).bloated $::env(VIEW_LEF)
}

# figures at this corner
# Each flip-flop's clock arrival is taken midway between its early and late edge, derates included.
# The spare flip-flops take no clock edge in functional mode, since their gate's enable is tied low.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] || [string match spare_* [get_full_name $pin]] } {
    continue
  }
  lappend arrivals [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }]
}
set arrivals [lsort -real $arrivals]
set figures [open [file rootname $::env(VIEW_LIB)]_figures.txt w]
puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $figures "clock_insertion_ps [format %.1f [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]"
puts $figures "clock_skew_ps [format %.1f [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]"
close $figures
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > [file rootname $::env(VIEW_LIB)]_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > [file rootname $::env(VIEW_LIB)]_hold.rpt
