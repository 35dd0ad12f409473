source [file dirname [info script]]/vt_rule.tcl

# timing, clock and cell figures of one stage of the tile
# Setup is read at the slow corner and hold at the fast one. Hold cells are those that the repair
# named hold*, and fill, decap and tap cells are left out of the counts.
proc tile_report { stage } {
  set reports $::env(REPORTS_DIR)
  set figures [open $reports/${stage}_figures.txt w]
  puts $figures "stage $stage"
  puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"

  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $reports/${stage}_hold_fast.rpt
  report_checks -path_delay min -corner slow -group_path_count 1 -endpoint_path_count 1 \
    -digits 1 > $reports/${stage}_hold_slow.rpt

  set clocks [open $reports/${stage}_clock.rpt w]
  foreach corner {slow fast} {
    puts $clocks "corner $corner"
    with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
    with_output_to_variable skew { report_clock_skew -hold -corner $corner -digits 1 }
    puts $clocks "$latency\n$skew"
  }
  close $clocks

  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      continue
    }
    set cell_area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    incr cells
    set area [expr { $area + $cell_area }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    if { [string match hold* [$inst getName]] } {
      incr hold_cells
      set hold_area [expr { $hold_area + $cell_area }]
    }
  }
  puts $figures "cells $cells"
  puts $figures "cell_area_um2 [format %.1f $area]"
  puts $figures "slvt_pct [format %.1f [expr { 100.0 * $slvt / $cells }]]"
  puts $figures "hold_cells $hold_cells"
  puts $figures "hold_area_pct [format %.2f [expr { 100.0 * $hold_area / $area }]]"
  close $figures
  puts [exec cat $reports/${stage}_figures.txt]
  vt_rule::share $cells $slvt
}
