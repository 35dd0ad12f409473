source [file join [file dirname [info script]] measure_flat_design.tcl]

proc spread { values } {
  expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

proc limit { text figure bound } {
  set line [format "%s at %s: %.1f ps, limit %.0f ps" $text $::corner $figure $bound]
  if { $figure > $bound } {
    fail $line
  } else {
    pass $line
  }
}

# clock arrival at every flip-flop, midway between its early and late edge
# Clock gates are left out: they are part of the tree, not its sinks. So are the spare flip-flops,
# which take no clock edge in functional mode, since their gate's enable is tied low.
set arrivals {}
set unreached 0
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [regexp {^(u_tile_[0-9]+_[0-9]+/)?spare_} [get_full_name $pin]] } {
    incr spares
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6 } {
    incr unreached
    continue
  }
  set name [get_full_name $pin]
  set group [expr { [regexp {^(u_tile_[0-9]+_[0-9]+)/} $name -> tile] ? $tile : "strip" }]
  dict lappend arrivals $group [expr { ($late + $early) / 2.0 }]
}
if { $unreached } {
  fail "$unreached flip-flops have no clock arrival at $corner"
}
puts "$spares spare flip-flops left out, unclocked in functional mode"
foreach group [concat strip [lsort [dict values [join [dict values $tiles]]]]] {
  if { ![dict exists $arrivals $group] } {
    give_up "no flip-flop of $group has a clock arrival"
  }
}

# insertion delay
set all [join [dict values $arrivals]]
puts [format "insertion delay at %s over %d flip-flops: mean %.1f ps, min %.1f ps, max %.1f ps" \
  $corner [llength $all] [mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
dict for { group values } $arrivals {
  puts [format "  %-11s %6d flip-flops  mean %7.1f  min %7.1f  max %7.1f  skew %6.1f ps" $group [llength $values] \
    [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
}

# skew over the whole block and its shares
limit "skew over every flip-flop of the tiles and the strip" [spread $all] 100

set worst_tile ""
set worst_skew -1
dict for { group values } $arrivals {
  if { $group ne "strip" && [spread $values] > $worst_skew } {
    set worst_skew [spread $values]
    set worst_tile $group
  }
}
limit "skew inside a tile, worst $worst_tile" $worst_skew 30

# arrival at each tile's clock pin, taken at the cells that the pin feeds
set pin_arrivals {}
foreach tile [lsort [dict values [join [dict values $tiles]]]] {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/mx_clk]] {
    if { [$pin is_leaf] && [get_property $pin direction] eq "input" } {
      lappend loads [get_property $pin arrival_max_rise]
    }
  }
  if { ![llength $loads] } {
    give_up "no cell inside $tile takes its clock pin"
  }
  lappend pin_arrivals [tcl::mathfunc::max {*}$loads]
}
limit "skew between the 16 tile clock pins" [spread $pin_arrivals] 20

# the strip against the array: how far a strip flip-flop lies outside the array's arrivals
set array [join [dict values [dict remove $arrivals strip]]]
set array_min [tcl::mathfunc::min {*}$array]
set array_max [tcl::mathfunc::max {*}$array]
set outside 0.0
foreach value [dict get $arrivals strip] {
  set outside [expr { max($outside, $array_min - $value, $value - $array_max) }]
}
limit "strip flip-flops outside the array's arrivals" $outside 50

if { $failures } {
  puts "measure_skew $corner: $failures checks failed"
  exit 1
}
puts "measure_skew $corner: every check holds"
