# a copy of the block's abstract with one M7 stripe moved onto a held track, for the L2 routing
# trial to fail on
lassign $argv source target
set in [open $source]
set lines [split [read -nonewline $in] \n]
close $in

proc nm { microns } {
  expr { round($microns * 1000) }
}

set width {}
foreach line $lines {
  if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+\S+} $line -> width] } {
    break
  }
}
if { $width eq "" } {
  puts stderr "bad_l2_abstract: $source gives no SIZE"
  exit 1
}

# the stripe one M7 pitch east of the middle held track, moved west onto it
set held_x [expr { 16 + 192 * (([nm $width] - 16) / 192 / 2) }]
set stripe_x [expr { $held_x + 64 }]

set out {}
set obstructions 0
set layer ""
set moved 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set obstructions 1
  }
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if { $obstructions && $layer eq "M7" && !$moved
       && [regexp {^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+\S+\s*;.*)$} $line -> lead x1 gap1 y1 gap2 x2 tail]
       && [nm $x1] + [nm $x2] == 2 * $stripe_x } {
    set line "$lead[format %.3f [expr { $x1 - 0.064 }]]$gap1$y1$gap2[format %.3f [expr { $x2 - 0.064 }]]$tail"
    set moved 1
  }
  lappend out $line
}
if { !$moved } {
  puts stderr "bad_l2_abstract: no M7 obstruction centred at [expr { $stripe_x / 1000.0 }] um in $source"
  exit 1
}
set file [open $target w]
puts $file [join $out \n]
close $file
puts "bad_l2_abstract: the M7 obstruction at x [expr { $stripe_x / 1000.0 }] um moved onto the held track at\
  [expr { $held_x / 1000.0 }] um in $target"
