if { [llength $argv] != 4 } {
  puts "arguments: parasitics in, parasitics out, a pin of the net as the file names it, factor"
  exit 1
}
lassign $argv source target pin factor

# the net's resistances multiplied, everything else copied
set in [open $source]
set out [open $target w]
set net {}
set found 0
set section ""
while { [gets $in line] >= 0 } {
  if { [string match {\*D_NET *} $line] } {
    set net {}
    set section ""
  }
  if { [regexp {^\*(CONN|CAP|RES|END)} $line -> section] } {
    puts $out $line
    continue
  }
  if { $section eq "CONN" && [lindex $line 1] eq $pin } {
    set net $pin
    incr found
  }
  if { $section eq "RES" && $net ne "" && [regexp {^(\S+\s+\S+\s+\S+\s+)(\S+)$} $line -> head value] } {
    set line $head[format %g [expr { $value * $factor }]]
  }
  puts $out $line
}
close $in
close $out
if { !$found } {
  puts "no net connects $pin"
  exit 1
}
puts "$target: the wire at $pin is $factor times as resistive"
