# hold cells by delay for their power
# The HB delay cells give about 60% more delay for their area than the smallest buffer, at about a
# third of its power, so hold repair takes them. Elsewhere they stay barred, or the tree and setup
# repair take them for buffers. A repair call that asks for both mends setup first, then hold.
if { [info commands ::hold_cells_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::hold_cells_repair_timing_helper
  proc ::repair_timing_helper { args } {
    set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
    if { "-setup" in $args } {
      ::hold_cells_repair_timing_helper {*}$args
      return
    }
    if { "-hold" ni $args } {
      ::hold_cells_repair_timing_helper -setup {*}$args
      lappend args -hold
    }
    unset_dont_use $hold_cells
    ::hold_cells_repair_timing_helper {*}$args
    set_dont_use $hold_cells
  }
}
