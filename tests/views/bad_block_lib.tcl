# a spoilt copy of the block's Liberty view, for the view match to fail on
lassign $argv kind source target
set in [open $source]
set lines [split [read -nonewline $in] \n]
close $in

# depth of braces at the start of each line, and the pin whose group holds it
set out {}
set depth 0
set pin ""
set pin_depth 0
set group ""
set changed 0
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
    set pin $name
    set pin_depth $depth
  }
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> group
  set keep 1
  switch $kind {
    shifted_arc {
      # the setup check of op_valid 20 ps shorter, so the view reads optimistic there
      if { $pin eq "op_valid" && $group eq "setup_rising" && [regexp {^(\s*(?:values\()?")([^"]+)("[,);\\ ]*)$} $line -> lead numbers tail] } {
        set line "$lead[join [lmap value [split $numbers ,] { format %.2f [expr { $value - 20 }] }] ,]$tail"
        incr changed
      }
    }
    lost_pin {
      # no pin st_error at all
      if { $pin eq "st_error" } {
        set keep 0
        incr changed
      }
    }
    dead_pin {
      # pin st_error without its arcs
      if { $pin eq "st_error" && $depth > $pin_depth + 1 } {
        set keep 0
        incr changed
      } elseif { $pin eq "st_error" && [regexp {^\s*timing\(\)} $line] } {
        set keep 0
        incr changed
      }
    }
    fast_as_slow {
      # the fast view unchanged, to be timed at the slow corner
      incr changed
    }
    default {
      puts stderr "bad_block_lib: no spoilt view of kind $kind"
      exit 1
    }
  }
  incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
  if { $pin ne "" && $depth <= $pin_depth } {
    set pin ""
  }
  if { $keep } {
    lappend out $line
  }
}
if { !$changed } {
  puts stderr "bad_block_lib: $kind changed nothing in $source"
  exit 1
}
set handle [open $target w]
puts $handle [join $out \n]
close $handle
