# hand-off constraints against sign-off: each worst slack within the margin of sign-off's
# Arguments: margin in ps, then pairs of a sign-off report.json and the tables of its level that
# scripts/handoff_sdc_check.tcl wrote, as report=table,table,...
package require json

lassign $argv margin
set failures 0
set compared 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

foreach pair [lrange $argv 1 end] {
  lassign [split $pair =] report tables
  if { ![file readable $report] } {
    fail "sign-off report $report cannot be read"
    continue
  }
  set in [open $report]
  set data [json::json2dict [read $in]]
  close $in
  if { ![dict exists $data checks slack items] } {
    fail "$report has no slack items"
    continue
  }
  set signoff {}
  foreach item [dict get $data checks slack items] {
    if { [regexp {^((?:output_)?(?:setup|hold))/(\w+)/(\w+)$} [dict get $item name] -> check mode corner] } {
      if { ![regexp {^(-?[0-9.eE+-]+) ns} [dict get $item text] -> slack] } {
        fail "$report: slack item [dict get $item name] not understood: [dict get $item text]"
        continue
      }
      dict set signoff $mode $corner $check [expr { $slack * 1000.0 }]
    }
  }

  foreach table [split $tables ,] {
    if { ![file readable $table] } {
      fail "table $table cannot be read"
      continue
    }
    set in [open $table]
    set lines [split [string trim [read $in]] \n]
    close $in
    if { ![llength $lines] } {
      fail "table $table is empty"
    }
    foreach line $lines {
      if { [llength $line] != 7 || ![string is double [lindex $line 4]] } {
        fail "$table: line not understood: $line"
        continue
      }
      lassign $line level mode corner check slack start end
      if { ![dict exists $signoff $mode $corner $check] } {
        fail "$level $check/$mode/$corner: sign-off's report has no such item"
        continue
      }
      set reference [dict get $signoff $mode $corner $check]
      set difference [expr { $slack - $reference }]
      set text [format "%s %s/%s/%s: %+.2f ps against sign-off's %+.2f ps, difference %+.2f ps, margin %s ps" \
        $level $check $mode $corner $slack $reference $difference $margin]
      incr compared
      if { abs($difference) > $margin } {
        fail $text
      } else {
        puts "PASS $text"
      }
    }
  }
}

if { !$compared } {
  fail "no slack was compared"
}
puts "compared $compared worst slacks, $failures failures"
exit [expr { $failures ? 1 : 0 }]
