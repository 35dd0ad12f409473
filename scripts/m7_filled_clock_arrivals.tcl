source [file join [file dirname [info script]] measure_flat_design.tcl]

# clock pins of every register and clock gate, and the cells behind each tile's clock pin
# The timer does not count the integrated clock gates as registers, so their clock pins are added.
set pins [all_registers -clock_pins]
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  lappend pins {*}[get_pins -quiet [get_full_name $gate]/CLK]
}
dict for { row columns } $tiles {
  dict for { column instance } $columns {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/mx_clk]] {
      if { [$pin is_leaf] && [get_property $pin direction] eq "input" } {
        lappend pins $pin
      }
    }
  }
}

# late and early rising arrival, in ps
set out [open $::env(MEASURE_ARRIVALS) w]
set unreached 0
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6 } {
    incr unreached
    continue
  }
  puts $out [format "%s %.3f %.3f" [get_full_name $pin] $late $early]
}
close $out
if { $unreached } {
  fail "$unreached clock pins have no clock arrival at $corner"
}
puts "clock arrival at [expr { [llength $pins] - $unreached }] pins at $corner"
if { $failures } {
  exit 1
}
