# a spoilt copy of the block's abstract, for the abstract's check to fail on
lassign $argv kind source target
set in [open $source]
set lines [split [read -nonewline $in] \n]
close $in

set size {}
foreach line $lines {
  if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height] } {
    set size [list $width $height]
    break
  }
}
if { ![llength $size] } {
  puts stderr "bad_block_lef: $source gives no SIZE"
  exit 1
}
lassign $size width height

set out {}
set pin ""
set obstructions 0
set layer ""
set changed 0
set previous_stripe {}
foreach line $lines {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if { [regexp {^\s*OBS\s*$} $line] } {
    set obstructions 1
  }
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  set rect [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]
  switch $kind {
    m7_full {
      # one M7 obstruction over the whole die
      if { $obstructions && $layer eq "M7" && $rect } {
        if { !$changed } {
          lappend out "     RECT  0 0 $width $height ;"
        }
        incr changed
        continue
      }
    }
    wide_stripes {
      # each two neighbouring M7 stripes joined into one, as wide as the gap between held tracks
      if { $obstructions && $layer eq "M7" && $rect } {
        if { [llength $previous_stripe] && abs($x1 - [lindex $previous_stripe 2] - 0.032) < 0.0005 } {
          lappend out "     RECT  [lindex $previous_stripe 0] $y1 $x2 $y2 ;"
          set previous_stripe {}
          incr changed
        } else {
          if { [llength $previous_stripe] } {
            lappend out "     RECT  [join $previous_stripe { }] ;"
          }
          set previous_stripe [list $x1 $y1 $x2 $y2]
        }
        continue
      }
    }
    past_edge {
      # the first M4 obstruction reaches 0.5 um past the south edge
      if { $obstructions && $layer eq "M4" && $rect && !$changed } {
        set line "     RECT  $x1 [expr { $y1 - 0.5 }] $x2 $y2 ;"
        incr changed
      }
    }
    pin_layer {
      # mx_clk moved to the other layer of the west edge
      if { $pin eq "mx_clk" && [regexp {^(\s*LAYER\s+)(M4|M6)(\s*;.*)$} $line -> lead old tail] } {
        set line "$lead[expr { $old eq "M4" ? "M6" : "M4" }]$tail"
        incr changed
      }
    }
    no_m9_supply {
      # VDD without its M9 straps
      if { $pin eq "VDD" && ($layer eq "M9" && ($rect || [regexp {^\s*LAYER\s} $line])) } {
        incr changed
        continue
      }
    }
    default {
      puts stderr "bad_block_lef: unknown kind $kind"
      exit 1
    }
  }
  if { [llength $previous_stripe] } {
    lappend out "     RECT  [join $previous_stripe { }] ;"
    set previous_stripe {}
  }
  if { $obstructions && [regexp {^\s*END\s*$} $line] } {
    set obstructions 0
  }
  if { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
    set pin ""
  }
  lappend out $line
}
if { !$changed } {
  puts stderr "bad_block_lef: $kind found nothing to spoil in $source"
  exit 1
}
set file [open $target w]
puts $file [join $out \n]
close $file
puts "bad_block_lef: $kind, $changed lines changed in $target"
