if { [llength $argv] < 2 } {
  puts "arguments: work folder, then runs as set:corner:check (for example setup:SS:setup)"
  exit 1
}
set folder [lindex $argv 0]
set failures 0

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass { text } {
  puts "PASS $text"
}

proc lines { file } {
  if { ![file readable $file] } {
    return -code error "$file is missing"
  }
  set in [open $file]
  set text [read $in]
  close $in
  split $text \n
}

# parasitics of a set: factors, filler nets, coupling and capacitance of each level
proc parasitics { set } {
  global folder
  set figures {}
  foreach level {mxu mxu_tile} {
    set file $folder/$set/$level.spef.log
    foreach line [lines $file] {
      if { [regexp {(\d+) filler nets dropped, data factor (\S+), clock factor (\S+)} $line -> count data clock] } {
        dict set figures $level fillers $count
        dict set figures factors [list $data $clock]
      } elseif { [regexp {^\s+(data|clock)\s+nets:\s+(\d+),\s+(\d+) coupled to filler wires by (\S+) fF} $line -> kind nets coupled cap] } {
        dict set figures $level $kind [list $nets $coupled $cap]
      } elseif { [regexp {capacitance of the design nets: (\S+) fF read, (\S+) fF written} $line -> read written] } {
        dict set figures $level capacitance [list $read $written]
      }
    }
    foreach key {fillers data clock capacitance} {
      if { ![dict exists $figures $level $key] } {
        return -code error "$file gives no $key figure"
      }
    }
  }
  return $figures
}

# clock arrivals of every clock pin at clock factors 0, 1 and 2: late and early, in ps
proc arrivals { corner } {
  global folder
  set table {}
  foreach factor {0 1 2} file [list clock0/$corner.arrivals hold/$corner.arrivals clock2/$corner.arrivals] {
    set count 0
    foreach line [lines $folder/$file] {
      if { [llength $line] == 3 } {
        dict set table [lindex $line 0] $factor [lrange $line 1 2]
        incr count
      }
    }
    if { !$count } {
      return -code error "$folder/$file holds no clock arrival"
    }
  }
  dict for { pin factors } $table {
    if { [dict size $factors] != 3 } {
      return -code error "$pin has no clock arrival at every factor at $corner"
    }
  }
  return $table
}

# how far the coupling of clock nets to the filler wires can move one clock pin against factor 1:
# later for a setup launch or a hold capture, earlier for a setup capture or a hold launch
proc clock_shift { table pin check role } {
  if { $pin eq "-" || ![dict exists $table $pin] } {
    return 0.0
  }
  lassign [dict get $table $pin 0] late0 early0
  lassign [dict get $table $pin 1] late1 early1
  lassign [dict get $table $pin 2] late2 early2
  if { ($check eq "setup") == ($role eq "launch") } {
    set shift [expr { $late2 - $late1 }]
  } else {
    set shift [expr { $early1 - $early0 }]
  }
  return [expr { max(0.0, $shift) }]
}

# largest shift of any clock pin, for the paths left out of the path list
proc largest_shift { table } {
  set largest 0.0
  set where none
  dict for { pin factors } $table {
    lassign [dict get $factors 0] late0 early0
    lassign [dict get $factors 1] late1 early1
    lassign [dict get $factors 2] late2 early2
    set shift [expr { max($late2 - $late1, $early1 - $early0, 0.0) }]
    if { $shift > $largest } {
      set largest $shift
      set where $pin
    }
  }
  list $largest $where
}

# worst slack of a check with each listed path's own clock shifts, and the bound on the paths left out
proc path_bound { file table check } {
  set clock_pins {}
  foreach pin [dict keys $table] {
    dict set clock_pins [file dirname $pin] $pin
  }
  set worst {}
  set left_out ""
  set count 0
  foreach line [lines $file] {
    if { [regexp {^left_out (\S+)$} $line -> left_out] } {
      continue
    }
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 3 || ![string is double -strict [lindex $line 0]] } {
      return -code error "$file: line not understood: $line"
    }
    lassign $line slack launch capture
    # a path starts at a register's output, or at a port
    if { [string match */* $launch] } {
      set instance [file dirname $launch]
      if { ![dict exists $clock_pins $instance] } {
        return -code error "$file: the register of $launch has no clock arrival"
      }
      set launch [dict get $clock_pins $instance]
    } else {
      set launch -
    }
    if { $capture ne "-" && ![dict exists $table $capture] } {
      return -code error "$file: capture clock pin $capture has no clock arrival"
    }
    set shift [expr { [clock_shift $table $launch $check launch] + [clock_shift $table $capture $check capture] }]
    set bounded [expr { $slack - $shift }]
    if { ![llength $worst] || $bounded < [lindex $worst 0] } {
      set worst [list $bounded $slack $shift $launch $capture]
    }
    incr count
  }
  if { $left_out eq "" || !$count } {
    return -code error "$file holds no complete path list"
  }
  list $worst $left_out $count
}

# worst slack of one check in a flat timing log
proc worst_slack { file corner check } {
  set worst {}
  set annotated 0
  foreach line [lines $file] {
    if { [regexp "^(PASS|FAIL) $check at $corner on .*: worst slack (\\S+) ps" $line -> verdict slack] } {
      lappend worst $slack
    } elseif { [string match "PASS every driver pin has parasitics at $corner" $line] } {
      set annotated 1
    } elseif { [string match FAIL* $line] && ![regexp {^FAIL (setup|hold) at} $line] } {
      return -code error "$file: [string range $line 5 end]"
    }
  }
  if { !$annotated || [llength $worst] != 2 } {
    return -code error "$file holds no complete $check result at $corner"
  }
  tcl::mathfunc::min {*}$worst
}

# filler wires and their coupling
if { [catch {
  set filled [parasitics [lindex [split [lindex $argv 1] :] 0]]
  set plain [parasitics plain]
} message] } {
  fail "parasitics figures: $message"
  exit 1
}
foreach level {mxu mxu_tile} {
  lassign [dict get $filled $level data] nets data_coupled data_cap
  lassign [dict get $filled $level clock] clock_nets clock_coupled clock_cap
  puts [format "%-8s %5d filler nets, coupling to them %.1f fF on %d data nets and %.1f fF on %d clock nets" \
    $level [dict get $filled $level fillers] $data_cap $data_coupled $clock_cap $clock_coupled]
  puts [format "%-8s capacitance of the design nets %.1f fF without fillers, %.1f fF with them at factor 1" \
    $level [lindex [dict get $plain $level capacitance] 0] [lindex [dict get $filled $level capacitance] 0]]
}

# clock arrivals at each corner of a run
set tables {}
set clock_cap [expr { [lindex [dict get $filled mxu clock] 2] + [lindex [dict get $filled mxu_tile clock] 2] }]
if { $clock_cap == 0 } {
  puts "no clock net couples to a filler wire"
}
foreach run [lrange $argv 1 end] {
  lassign [split $run :] set corner check
  if { [dict exists $tables $corner] } {
    continue
  }
  if { [catch { arrivals $corner } result] } {
    fail "clock arrivals at $corner: $result"
    continue
  }
  dict set tables $corner $result
  lassign [largest_shift $result] largest where
  puts [format "clock shift at %s: largest %.1f ps over %d clock pins, at %s" $corner $largest [dict size $result] $where]
}

# each run against zero, each listed path less its own launch and capture clock shifts, and the
# paths left out less twice the largest shift
puts [format "%-14s %-18s %16s %16s" check parasitics "with fillers" "without fillers"]
set verdicts {}
foreach run [lrange $argv 1 end] {
  lassign [split $run :] set corner check
  set name "$check at $corner"
  if { [catch { parasitics $set } figures] } {
    fail "$name: $figures"
    continue
  }
  if { [catch { worst_slack $folder/$set/$corner.log $corner $check } slack] } {
    fail "$name: $slack"
    continue
  }
  lassign [dict get $figures factors] data clock
  set reference [expr { [catch { worst_slack $folder/plain/$corner.log $corner $check } value] ? "none" : [format %+.1f $value] }]
  puts [format "%-14s %-18s %13.1f ps %13s ps" $name "data x$data clock x$clock" $slack $reference]
  if { ![dict exists $tables $corner] } {
    lappend verdicts [list fail "$name with filled M7 tracks: no clock arrivals"]
    continue
  }
  set table [dict get $tables $corner]
  if { [catch { path_bound $folder/$set/$corner.paths $table $check } result] } {
    lappend verdicts [list fail "$name with filled M7 tracks: $result"]
    continue
  }
  lassign $result worst left_out count
  lassign $worst bounded path_slack shift launch capture
  set text [format "%s with filled M7 tracks (data x%s, clock x%s): worst slack %+.1f ps with each path's clock shift, on %s to %s (%+.1f ps less %.1f ps), limit 0" \
    $name $data $clock $bounded $launch $capture $path_slack $shift]
  lappend verdicts [list [expr { $bounded < 0 ? "fail" : "pass" }] $text]
  if { $left_out ne "none" } {
    set largest [lindex [largest_shift $table] 0]
    set margin [expr { $left_out - 2 * $largest }]
    set text [format "%s, the paths beyond the %d listed: slack from %+.1f ps less twice the largest clock shift %.1f ps is %+.1f ps, limit 0" \
      $name $count $left_out $largest $margin]
    lappend verdicts [list [expr { $margin < 0 ? "fail" : "pass" }] $text]
  }
}
foreach verdict $verdicts {
  [lindex $verdict 0] [lindex $verdict 1]
}

if { $failures } {
  puts "m7_filled: $failures checks failed"
  exit 1
}
puts "m7_filled: every check holds"
