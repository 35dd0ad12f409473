# hand-off constraints against sign-off at every endpoint: each worst slack within the margin
# Arguments: margin in ps, then pairs of a sign-off folder and the endpoint tables of its level that
# scripts/handoff_sdc_check.tcl wrote, as folder=table,table,...; a table's name ends in
# _MODE_CORNER.txt, and sign-off's own slacks are read from its timing/MODE/CORNER/sta.tsv.
lassign $argv margin
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc lines { file } {
  set in [open $file]
  set text [read -nonewline $in]
  close $in
  split $text \n
}

foreach pair [lrange $argv 1 end] {
  lassign [split $pair =] folder tables
  foreach table [split $tables ,] {
    if { ![regexp {_([a-z]+)_([A-Z]+)\.txt$} $table -> mode corner] } {
      fail "$table does not name its mode and corner"
      continue
    }
    set facts $folder/timing/$mode/$corner/sta.tsv
    if { ![file readable $facts] || ![file readable $table] } {
      fail "$facts or $table cannot be read"
      continue
    }
    set signoff {}
    foreach line [lines $facts] {
      set fields [split $line \t]
      if { [lindex $fields 0] ne "slack" } {
        continue
      }
      lassign $fields - side check - value endpoint
      if { $check ni {setup hold {output setup} {output hold}} || ![string is double -strict $value] } {
        fail "$facts: slack line not understood: $line"
        continue
      }
      dict set signoff "$side $endpoint" [expr { $value * 1000.0 }]
    }
    set own {}
    foreach line [lines $table] {
      if { [llength $line] != 3 || ![string is double -strict [lindex $line 2]] } {
        fail "$table: line not understood: $line"
        continue
      }
      dict set own "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
    }
    set worst 0.0
    set where none
    set outside 0
    set missing 0
    dict for { key value } $signoff {
      if { ![dict exists $own $key] } {
        incr missing
        continue
      }
      set difference [expr { [dict get $own $key] - $value }]
      if { abs($difference) > abs($worst) } {
        set worst $difference
        set where $key
      }
      if { abs($difference) > $margin } {
        incr outside
      }
    }
    set extra [llength [lmap key [dict keys $own] { if { [dict exists $signoff $key] } continue ; set key }]]
    set name "[file rootname [file tail $table]]"
    set figures [format "%d endpoints, largest difference %+.2f ps at %s" [dict size $signoff] $worst $where]
    if { ![dict size $signoff] } {
      fail "$name: sign-off lists no endpoint slack in $facts"
    } elseif { $missing || $extra } {
      fail "$name: $missing of sign-off's endpoints untimed here, $extra timed here only"
    } elseif { $outside } {
      fail "$name: $outside endpoints differ by more than $margin ps; $figures"
    } else {
      puts "PASS $name: $figures, margin $margin ps"
    }
  }
}
if { $failures } {
  puts "endpoint comparison: $failures failures"
  exit 1
}
puts "endpoint comparison: every endpoint within $margin ps of sign-off"
