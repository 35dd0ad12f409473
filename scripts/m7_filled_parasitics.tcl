if { [llength $argv] != 5 } {
  puts "arguments: parasitics in, parasitics out, data factor, clock factor, file of clock net names"
  exit 1
}
lassign $argv source target data_factor clock_factor clock_list
foreach factor [list $data_factor $clock_factor] {
  if { ![string is double -strict $factor] || $factor < 0 } {
    puts "FAIL coupling factor $factor is not a number of at least zero"
    exit 1
  }
}

proc give_up { text } {
  global source
  puts "FAIL $source: $text"
  exit 1
}

# names compared without the file format's escapes
proc plain { name } {
  string map {\\ {}} $name
}

set clock_nets {}
set in [open $clock_list]
while { [gets $in line] >= 0 } {
  if { [string trim $line] ne "" } {
    dict set clock_nets [plain [string trim $line]] 0
  }
}
close $in

# Each coupling capacitor between a design net and a filler net becomes a capacitor to ground on the
# design node, scaled by the factor of the design net's kind. Filler nets and their names are dropped.
set in [open $source]
set out [open $target w]
fconfigure $out -buffersize 1000000
set delimiter :
set unit ""
set names {}
set fillers {}
set part header
set number 0
set counts {data 0 clock 0 filler 0}
set coupled {data 0 clock 0}
set coupling {data 0.0 clock 0.0}
set before 0.0
set after 0.0

proc filler_node { node } {
  global fillers delimiter
  set net [lindex [split $node $delimiter] 0]
  dict exists $fillers $net
}

while { [gets $in line] >= 0 } {
  incr number
  set tokens [regexp -all -inline {\S+} $line]
  set first [lindex $tokens 0]
  if { ![llength $tokens] || [string match //* $first] } {
    if { $part in {net conn cap res} } {
      lappend section $line
    } elseif { $part ne "skip" } {
      puts $out $line
    }
    continue
  }

  if { $first eq "*D_NET" } {
    if { $part in {net conn cap res skip} } {
      give_up "line $number: a net starts before the last one ends"
    }
    if { [llength $tokens] != 3 || ![string is double -strict [lindex $tokens 2]] } {
      give_up "line $number is not understood: $line"
    }
    lassign $tokens - id total
    set name [plain [expr { [dict exists $names $id] ? [dict get $names $id] : $id }]]
    if { [dict exists $fillers $id] } {
      dict incr counts filler
      set part skip
      continue
    }
    set kind [expr { [dict exists $clock_nets $name] ? "clock" : "data" }]
    if { $kind eq "clock" } {
      dict set clock_nets $name 1
    }
    set factor [expr { $kind eq "clock" ? $clock_factor : $data_factor }]
    set added 0.0
    set filler_cap 0.0
    set section {}
    set part net
    continue
  }

  switch -- $part {
    header {
      if { $first eq "*NAME_MAP" } {
        set part names
      } elseif { $first eq "*PORTS" } {
        set part ports
      } elseif { $first eq "*DELIMITER" } {
        set delimiter [lindex $tokens 1]
      } elseif { $first eq "*C_UNIT" } {
        set unit [lrange $tokens 1 2]
      }
      puts $out $line
    }
    names {
      if { $first eq "*PORTS" } {
        set part ports
        puts $out $line
      } elseif { [llength $tokens] == 2 && [regexp {^\*\d+$} $first] } {
        dict set names $first [lindex $tokens 1]
        if { [regexp {^m7_filler_\d+$} [lindex $tokens 1]] } {
          dict set fillers $first 1
          dict set fillers [lindex $tokens 1] 1
        } else {
          puts $out $line
        }
      } else {
        give_up "line $number is not understood in the name map: $line"
      }
    }
    ports {
      if { [llength $tokens] < 2 || [lindex $tokens 1] ni {I O B} } {
        give_up "line $number is not understood in the ports: $line"
      }
      puts $out $line
    }
    net - conn - cap - res {
      if { $first in {*CONN *CAP *RES} } {
        set part [string tolower [string range $first 1 end]]
        lappend section $line
      } elseif { $first eq "*END" } {
        if { $part ne "res" && $part ne "cap" } {
          give_up "line $number: the net $name ends without capacitance or resistance"
        }
        set total_now [expr { $total + $added }]
        puts $out "*D_NET $id [format %g $total_now]"
        puts $out [join $section \n]
        puts $out $line
        dict incr counts $kind
        if { $filler_cap > 0 } {
          dict incr coupled $kind
          dict set coupling $kind [expr { [dict get $coupling $kind] + $filler_cap }]
        }
        set before [expr { $before + $total }]
        set after [expr { $after + $total_now }]
        set part between
      } elseif { $part eq "conn" && $first in {*P *I} } {
        lappend section $line
      } elseif { $part eq "res" && [llength $tokens] == 4 && [string is double -strict [lindex $tokens 3]] } {
        lappend section $line
      } elseif { $part eq "cap" && [llength $tokens] == 3 && [string is double -strict [lindex $tokens 2]] } {
        lappend section $line
      } elseif { $part eq "cap" && [llength $tokens] == 4 && [string is double -strict [lindex $tokens 3]] } {
        lassign $tokens index one two value
        set filler_one [filler_node $one]
        set filler_two [filler_node $two]
        if { $filler_one && $filler_two } {
          give_up "line $number couples two filler nodes inside the net $name"
        } elseif { $filler_one || $filler_two } {
          set node [expr { $filler_one ? $two : $one }]
          lappend section "$index $node [format %g [expr { $factor * $value }]]"
          set added [expr { $added + ($factor - 1) * $value }]
          set filler_cap [expr { $filler_cap + $value }]
        } else {
          lappend section $line
        }
      } else {
        give_up "line $number is not understood in the net $name: $line"
      }
    }
    skip {
      if { $first eq "*END" } {
        set part between
      }
    }
    between {
      give_up "line $number is outside every net: $line"
    }
  }
}
close $in
close $out

if { $part ne "between" } {
  give_up "the file ends inside [expr { $part eq "skip" ? "a filler net" : "its header or a net" }]"
}
if { $unit ni {{1 PF} {1 FF}} } {
  give_up "capacitance unit '$unit' is not 1 PF or 1 FF"
}
set scale [expr { $unit eq {1 PF} ? 1000.0 : 1.0 }]
set missing [dict keys [dict filter $clock_nets value 0]]
if { [llength $missing] } {
  give_up "[llength $missing] clock nets of the list have no parasitics here, [lindex $missing 0] first"
}
puts [format "%s: %d filler nets dropped, data factor %g, clock factor %g" $target [dict get $counts filler] \
  $data_factor $clock_factor]
foreach kind {data clock} {
  puts [format "  %-5s nets: %6d, %5d coupled to filler wires by %.2f fF in all" $kind [dict get $counts $kind] \
    [dict get $coupled $kind] [expr { $scale * [dict get $coupling $kind] }]]
}
puts [format "  capacitance of the design nets: %.2f fF read, %.2f fF written" [expr { $scale * $before }] \
  [expr { $scale * $after }]]
