lassign $argv above below
set tables [lrange $argv 2 end]
set failures 0

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass { text } {
  puts "PASS $text"
}

# slack of each port and check, by corner and mode, then by side
set slacks {}
foreach file $tables {
  if { ![file readable $file] } {
    fail "table $file is missing"
    continue
  }
  set in [open $file]
  set count 0
  foreach line [split [read -nonewline $in] \n] {
    lassign $line corner mode side port check slack
    if { [llength $line] != 7 || $side ni {view flat} || $check ni {setup hold output_max output_min}
         || !([string is double -strict $slack] || $slack in {constant untimed}) } {
      fail "line of $file not understood: $line"
      continue
    }
    set key [list $port $check]
    if { [dict exists $slacks [list $mode $corner] $key $side] } {
      fail "$check of $port at $corner in $mode mode is given twice for the $side block"
      continue
    }
    dict set slacks [list $mode $corner] $key $side [lrange $line 5 6]
    incr count
  }
  close $in
  if { !$count } {
    fail "table $file holds no port"
  }
}
if { ![dict size $slacks] } {
  fail "no slack was read"
}

# view slack minus flat slack at every port
# A positive difference is the view reading optimistic.
dict for { group ports } $slacks {
  lassign $group mode corner
  set checks {}
  set highest {}
  set lowest {}
  set unmatched 0
  set constant {}
  dict for { key sides } $ports {
    lassign $key port check
    if { ![dict exists $sides view] || ![dict exists $sides flat] } {
      incr unmatched
      if { $unmatched <= 5 } {
        fail "$check of $port at $corner in $mode mode: timed in the [join [dict keys $sides] { and }] block only"
      }
      continue
    }
    lassign [dict get $sides view] view view_far
    lassign [dict get $sides flat] flat flat_far
    if { $view eq "constant" && $flat eq "constant" } {
      lappend constant $port
      continue
    }
    if { ![string is double $view] || ![string is double $flat] } {
      incr unmatched
      if { $unmatched <= 5 } {
        fail "$check of $port at $corner in $mode mode: $view in the view, $flat in the flat block"
      }
      continue
    }
    set difference [expr { $view - $flat }]
    dict lappend checks $check $difference
    set where [format "%s of %s, %+.1f ps against %+.1f ps at %s" $check $port $view $flat $flat_far]
    if { ![llength $highest] || $difference > [lindex $highest 0] } {
      set highest [list $difference $where]
    }
    if { ![llength $lowest] || $difference < [lindex $lowest 0] } {
      set lowest [list $difference $where]
    }
  }
  if { $unmatched } {
    fail "$mode at $corner: $unmatched port checks are not timed alike in the view and the flat block"
  }
  puts "\n$mode at $corner, slack of the block's view minus the flat slack (ps)"
  puts [format "%-12s %5s %8s %8s %8s" check ports least most mean]
  dict for { check differences } $checks {
    puts [format "%-12s %5d %+8.1f %+8.1f %+8.1f" $check [llength $differences] [tcl::mathfunc::min {*}$differences] \
      [tcl::mathfunc::max {*}$differences] [expr { [tcl::mathop::+ {*}$differences] / [llength $differences] }]]
  }
  if { [llength $constant] } {
    puts "held constant in both: [lsort -unique $constant]"
  }
  if { ![llength $highest] } {
    fail "$mode at $corner: no port was timed in both"
    continue
  }
  set text [format "%s at %s, optimistic side: at most %+.1f ps (%s), margin +%s ps" $mode $corner {*}$highest $above]
  if { [lindex $highest 0] > $above } {
    fail $text
  } else {
    pass $text
  }
  set text [format "%s at %s, pessimistic side: at least %+.1f ps (%s), margin -%s ps" $mode $corner {*}$lowest $below]
  if { [lindex $lowest 0] < -$below } {
    fail $text
  } else {
    pass $text
  }
}

puts ""
if { $failures } {
  puts "block view match: $failures checks failed"
  exit 1
}
puts "block view match: the block's Liberty views agree with its flat timing within +$above and -$below ps at every port"
