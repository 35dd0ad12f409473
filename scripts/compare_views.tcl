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

# worst slack of each pair, by corner and check, then by pair and view
set slacks {}
foreach file $tables {
  if { ![file readable $file] } {
    fail "table $file is missing"
    continue
  }
  set in [open $file]
  set count 0
  foreach line [split [read -nonewline $in] \n] {
    if { [llength $line] != 9 || ![string is double -strict [lindex $line 6]] } {
      fail "line of $file not understood: $line"
      continue
    }
    lassign $line corner view check kind driver receiver slack
    dict set slacks [list $corner $check] [list $kind $driver $receiver] $view $slack
    incr count
  }
  close $in
  if { !$count } {
    fail "table $file holds no pair"
  }
}
if { ![dict size $slacks] } {
  fail "no slack was read"
}

# Liberty slack minus flat slack of each pair, by kind
# A positive difference is the view reading optimistic, and must stay within the tighter margin.
set corner_worst {}
dict for { group pairs } $slacks {
  lassign $group corner check
  set kinds {}
  set highest {}
  set lowest {}
  set single 0
  dict for { pair views } $pairs {
    lassign $pair kind driver receiver
    if { ![dict exists $views liberty] || ![dict exists $views flat] } {
      incr single
      if { $single <= 5 } {
        fail "$check at $corner of $kind $driver to $receiver: timed in the [join [dict keys $views] { and }] view only"
      }
      continue
    }
    set difference [expr { [dict get $views liberty] - [dict get $views flat] }]
    dict lappend kinds $kind $difference
    set where [format "%s %s to %s, %+.1f ps against %+.1f ps" $kind $driver $receiver [dict get $views liberty] [dict get $views flat]]
    if { ![llength $highest] || $difference > [lindex $highest 0] } {
      set highest [list $difference $where]
    }
    if { ![llength $lowest] || $difference < [lindex $lowest 0] } {
      set lowest [list $difference $where]
    }
    if { ![dict exists $corner_worst $corner] || abs($difference) > abs([lindex [dict get $corner_worst $corner] 0]) } {
      dict set corner_worst $corner [list $difference "$check, $where"]
    }
  }
  if { $single } {
    fail "$check at $corner: $single pairs timed in one view only"
  }
  puts "\n$check at $corner, slack of the Liberty view minus the flat slack (ps)"
  puts [format "%-14s %5s %8s %8s %8s" kind pairs least most mean]
  dict for { kind differences } $kinds {
    puts [format "%-14s %5d %+8.1f %+8.1f %+8.1f" $kind [llength $differences] [tcl::mathfunc::min {*}$differences] \
      [tcl::mathfunc::max {*}$differences] [expr { [tcl::mathop::+ {*}$differences] / [llength $differences] }]]
  }
  if { ![llength $highest] } {
    fail "$check at $corner: no pair was timed in both views"
    continue
  }
  set text [format "%s at %s: the view reads from %+.1f ps (%s) to %+.1f ps (%s), margins +%s and -%s ps" $check $corner \
    [lindex $lowest 0] [lindex $lowest 1] [lindex $highest 0] [lindex $highest 1] $above $below]
  if { [lindex $highest 0] > $above || [lindex $lowest 0] < -$below } {
    fail $text
  } else {
    pass $text
  }
}

puts ""
dict for { corner worst } $corner_worst {
  puts [format "worst difference at %s: %+.1f ps, %s" $corner {*}$worst]
}
if { $failures } {
  puts "view match: $failures checks failed"
  exit 1
}
puts "view match: the tile's Liberty views agree with its netlist and parasitics within +$above and -$below ps"
