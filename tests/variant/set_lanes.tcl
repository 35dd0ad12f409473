lassign $argv source target lanes

if { $lanes ni {2 4} } {
  puts stderr "LANES_PER_TILE must be 2 or 4, not '$lanes'"
  exit 1
}

file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

set package [file join $target mxu_pkg.sv]
set channel [open $package r]
set text [read $channel]
close $channel

# the edit must hit exactly one line, or the copy is not the variant asked for
set pattern {localparam int LANES_PER_TILE = [0-9]+;}
set count [regsub -all $pattern $text "localparam int LANES_PER_TILE = $lanes;" text]
if { $count != 1 } {
  puts stderr "$package: found $count definitions of LANES_PER_TILE, expected one"
  exit 1
}

set channel [open $package w]
puts -nonewline $channel $text
close $channel
puts "$target: LANES_PER_TILE = $lanes"
