# the change's nets, as the scratch session routed them, put into the released DEF
# Every other line of the released DEF is kept as it is, so the held wiring, the cells and the
# supply grid stay byte for byte.
lassign $argv released scratch names output

proc fail { message } {
  puts stderr "splice: $message"
  exit 1
}

proc read_lines { path } {
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# the NETS section as a list of name and entry
proc net_entries { lines } {
  set first [lsearch -regexp $lines {^NETS [0-9]+ ;$}]
  set last [lsearch -exact $lines {END NETS}]
  if { $first < 0 || $last < $first } {
    fail "no NETS section"
  }
  set entries {}
  set name ""
  set entry {}
  foreach line [lrange $lines [expr { $first + 1 }] [expr { $last - 1 }]] {
    if { $name eq "" } {
      if { ![regexp {^\s*- (\S+)} $line -> name] } {
        fail "unexpected line in NETS: $line"
      }
      set name [string map {\\ {}} $name]
    }
    lappend entry $line
    if { [string match {*;} [string trimright $line]] } {
      lappend entries $name $entry
      set name ""
      set entry {}
    }
  }
  if { $name ne "" } {
    fail "the net $name has no end"
  }
  list $first $last $entries
}

set changed {}
foreach line [read_lines $names] {
  if { $line ne "" } {
    dict set changed $line 1
  }
}

lassign [net_entries [read_lines $scratch]] - - routed
set new {}
foreach { name entry } $routed {
  if { [dict exists $changed $name] } {
    dict set new $name $entry
  }
}
foreach name [dict keys $changed] {
  if { ![dict exists $new $name] } {
    fail "the scratch DEF has no regular net $name"
  }
}

set lines [read_lines $released]
lassign [net_entries $lines] first last entries
set nets {}
set replaced 0
foreach { name entry } $entries {
  if { [dict exists $new $name] } {
    lappend nets {*}[dict get $new $name]
    dict unset new $name
    incr replaced
  } else {
    lappend nets {*}$entry
  }
}
set added [dict size $new]
dict for { name entry } $new {
  lappend nets {*}$entry
}
set count [expr { [llength $entries] / 2 + $added }]

set channel [open $output w]
puts $channel [join [lrange $lines 0 [expr { $first - 1 }]] \n]
puts $channel "NETS $count ;"
puts $channel [join $nets \n]
puts $channel [join [lrange $lines $last end] \n]
close $channel
puts "splice: $replaced nets replaced, $added added, $count nets in $output"
