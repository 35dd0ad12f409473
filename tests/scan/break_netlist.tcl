if { [llength $argv] != 2 } {
  puts stderr "usage: tclsh break_netlist.tcl TOP_NETLIST BROKEN_COPY"
  exit 2
}
lassign $argv source copy

set file [open $source]
set text [read $file]
close $file

# chain 0: the link into tile (0, 2) is cut, so its scan input floats
set cut [regsub {(\n mxu_tile u_tile_0_2 \([^;]*?\.scan_in_e\()[^)]*\)} $text {\1)} text]

# chains 2 and 3: the scan inputs trade places behind their port buffers
set swapped [regsub -all {\(scan_in\[2\]\)} $text {(scan_in_swap)} text]
incr swapped [regsub -all {\(scan_in\[3\]\)} $text {(scan_in[2])} text]
incr swapped [regsub -all {\(scan_in_swap\)} $text {(scan_in[3])} text]

if { $cut != 1 || $swapped != 3 } {
  puts stderr "break_netlist: $cut links cut and $swapped scan inputs renamed, expected 1 and 3"
  exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "broken copy: u_tile_0_2 scan_in_e cut, scan_in\[2\] and scan_in\[3\] swapped"
