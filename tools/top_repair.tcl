# The hold repair of laypnr also pads ends that meet the hold margin narrowly. At the top that took
# some 2,000 cells after the clock tree and 1,600 more on global routes, over the budget of 8% of
# the cell area, so the flow's repair calls ask it to mend only the ends that miss the margin.
if { [info commands ::flow_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::flow_repair_timing_helper -hold_missed_only {*}$args
  }
}
