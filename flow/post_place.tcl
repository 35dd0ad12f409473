set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# placed timing
# Setup is worst at the slow corner and hold at the fast one, so the two figures are theirs.
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns_slow.rpt
report_tns -max -digits 1 > $reports/place_tns_slow.rpt
report_worst_slack -min -digits 1 > $reports/place_hold_wns_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/place_hold_fast.rpt
puts "placed timing at the slow corner: [exec cat $reports/place_wns_slow.rpt], [exec cat $reports/place_tns_slow.rpt]"

# constraints cover every endpoint
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $reports/place_check_setup.rpt
if { [file size $reports/place_check_setup.rpt] > 0 } {
  puts [exec cat $reports/place_check_setup.rpt]
  error "placement: the constraints leave endpoints, ports or clock pins open"
}

# legal placement and blocks
check_placement -verbose
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
    error "placement: block [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "placement: block [$inst getName] lies outside the core"
  }
  foreach other $blocks {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "placement: blocks [$inst getName] and [$other getName] overlap"
    }
  }
  lappend blocks $inst
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [$iterm getSigType] } {
      error "placement: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    check_power_grid -net [$net getName]
  }
}

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
