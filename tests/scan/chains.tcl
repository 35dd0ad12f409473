if { [llength $argv] != 3 } {
  puts stderr "usage: tclsh chains.tcl TOP_NETLIST TILE_NETLIST PLUSARGS_FILE"
  exit 2
}
lassign $argv top_netlist tile_netlist plusargs_file

# cell instances of a flat netlist: the master of each instance, and the loads of each net
# Escaped names lose their backslash and closing space, so that a net reads the same wherever it
# appears.
proc read_netlist { path } {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {//.*$} $text {} text

  set masters [dict create]
  set pins [dict create]
  set loads [dict create]
  foreach statement [split $text {;}] {
    set statement [string trim $statement]
    if { ![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name connections] } {
      continue
    }
    if { $master in {module input output inout wire assign} } {
      continue
    }
    set name [string trimleft $name \\]
    dict set masters $name $master
    foreach { - pin net } [regexp -all -inline {\.(\w+)\s*\(\s*([^(){},]*?)\s*\)} $connections] {
      set net [string trimleft $net \\]
      if { $net eq "" } {
        continue
      }
      dict set pins $name $pin $net
      dict lappend loads $net [list $name $pin]
    }
  }
  return [list $masters $pins $loads]
}

# the chain elements that a net reaches, through buffers and inverters
# Each element is {kind instance inverted}: a scan flip-flop at its SI pin, a block's chain at one of
# its scan inputs, or the chain's output port.
proc reach { design net end_port inverted depth } {
  lassign $design masters pins loads blocks
  if { $depth > 20 } {
    error "more than 20 buffers in a row behind $net"
  }
  set found {}
  if { $net eq $end_port } {
    lappend found [list port $end_port $inverted]
  }
  if { ![dict exists $loads $net] } {
    return $found
  }
  foreach load [dict get $loads $net] {
    lassign $load inst pin
    set master [dict get $masters $inst]
    if { [regexp {^SDF} $master] && $pin eq "SI" } {
      lappend found [list flop $inst $inverted]
    } elseif { [dict exists $blocks $master $pin] } {
      lappend found [list block $inst $inverted $pin]
    } elseif { [regexp {^(BUF|HB)} $master] && $pin eq "A" } {
      lappend found {*}[reach $design [dict get $pins $inst Y] $end_port $inverted [expr { $depth + 1 }]]
    } elseif { [regexp {^INV} $master] && $pin eq "A" } {
      lappend found {*}[reach $design [dict get $pins $inst Y] $end_port [expr { !$inverted }] [expr { $depth + 1 }]]
    }
  }
  return $found
}

# length and inversion of one chain, with the scan flip-flops it passes
proc trace_chain { design in_port out_port } {
  lassign $design masters pins loads blocks
  set net $in_port
  set inverted 0
  set length 0
  set visited [dict create]
  while { 1 } {
    set found [reach $design $net $out_port $inverted 0]
    if { [llength $found] != 1 } {
      error "chain $in_port: net $net reaches [llength $found] chain elements after $length flip-flops: $found"
    }
    lassign [lindex $found 0] kind inst inverted block_pin
    if { $kind eq "port" } {
      return [list $length $inverted [dict keys $visited]]
    }
    set element [string trim "$inst $block_pin"]
    if { [dict exists $visited $element] } {
      error "chain $in_port: $element is reached twice"
    }
    dict set visited $element 1
    if { $kind eq "flop" } {
      incr length
      set output [expr { [dict exists $pins $inst QN] ? "QN" : "Q" }]
      if { $output eq "QN" } {
        set inverted [expr { !$inverted }]
      }
      set net [dict get $pins $inst $output]
    } else {
      lassign [dict get $blocks [dict get $masters $inst] $block_pin] block_out block_length block_inverted
      incr length $block_length
      set inverted [expr { $inverted ^ $block_inverted }]
      set net [dict get $pins $inst $block_out]
    }
  }
}

proc scan_flops { design } {
  lassign $design masters
  set flops {}
  dict for { inst master } $masters {
    if { [regexp {^SDF} $master] } {
      lappend flops $inst
    }
  }
  return $flops
}

# every scan flip-flop must lie on exactly one chain
proc check_coverage { design level chained } {
  set missing [llength [scan_flops $design]]
  incr missing -$chained
  if { $missing != 0 } {
    error "$level: $missing scan flip-flops are on no chain"
  }
}

# tile chains
set tile [concat [read_netlist $tile_netlist] [list [dict create]]]
set tile_chains [dict create]
set chained 0
foreach { in_port out_port } { scan_in_e scan_out_e scan_in_w scan_out_w } {
  lassign [trace_chain $tile $in_port $out_port] length inverted flops
  dict set tile_chains mxu_tile $in_port [list $out_port $length $inverted]
  incr chained [llength $flops]
  puts [format "mxu_tile %-10s -> %-10s length %5d inversion %d" $in_port $out_port $length $inverted]
}
check_coverage $tile mxu_tile $chained

# top chains, each tile counted by its own chains
set top [concat [read_netlist $top_netlist] [list $tile_chains]]
set plusargs {}
set chained 0
for { set chain 0 } { $chain < 6 } { incr chain } {
  lassign [trace_chain $top "scan_in\[$chain\]" "scan_out\[$chain\]"] length inverted elements
  set tiles [llength [lsearch -all -regexp $elements {^u_tile_}]]
  incr chained [expr { [llength $elements] - $tiles }]
  puts [format "mxu chain %d length %5d inversion %d (%d tile chains)" $chain $length $inverted $tiles]
  lappend plusargs "+counted$chain=$length" "+inverted$chain=$inverted"
}
check_coverage $top mxu $chained

set file [open $plusargs_file w]
puts $file [join $plusargs { }]
close $file
