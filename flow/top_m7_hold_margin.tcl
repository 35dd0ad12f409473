# hold margin of registers fed over M7
# The chip's L2 wires will fill the held M7 tracks. For hold a filler wire that switches with the
# victim takes its coupling away, which in release 1.2's run cost a scan path 11 ps at FF. Each strip
# register therefore takes its own loss as more hold uncertainty in the last hold repair. The loss is
# the drop of its worst hold slack at FF when the routed top, timed flat with the tiles, gets a
# filler wire on every held track with the coupling to it taken away.
namespace eval m7_hold {
  variable base_ps 8.0
  variable least_ps 0.1
  variable scripts [file normalize [file join [file dirname [info script]] .. scripts]]
  variable slack_script [file normalize [file join [file dirname [info script]] top_m7_hold_slacks.tcl]]
}

# A sub-run that fails stops the repair, since margins of zero would pass for a result.
proc m7_hold::run { log args } {
  if { [catch { exec {*}$args > $log 2>@1 } message] } {
    error "m7 hold: [file tail $log] failed ($message), see $log"
  }
}

proc m7_hold::read_slacks { file } {
  if { ![file readable $file] } {
    error "m7 hold: $file is missing"
  }
  set in [open $file]
  set slacks {}
  foreach line [split [read -nonewline $in] \n] {
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
      close $in
      error "m7 hold: line not understood in $file: $line"
    }
    dict set slacks {*}$line
  }
  close $in
  if { ![dict size $slacks] } {
    error "m7 hold: $file holds no slack"
  }
  return $slacks
}

proc m7_hold::apply { report } {
  variable base_ps
  variable least_ps
  variable scripts
  variable slack_script
  set folder [file rootname $report]
  file delete -force $folder
  file mkdir $folder
  set threads $::env(NUM_CORES)

  # routed top as it stands
  write_def $folder/mxu.def
  write_verilog $folder/mxu.v

  # extraction with and without filler wires
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set kit_lefs [lsearch -all -inline -not -glob $lefs */mxu_tile.lef]
  foreach { level def level_lefs } [list mxu $folder/mxu.def $lefs mxu_tile $::env(TILE_FINAL_DEF) $kit_lefs] {
    foreach { kind fillers } {filled 1 unfilled 0} {
      m7_hold::run $folder/${level}_$kind.log env MEASURE_LEFS=$level_lefs MEASURE_DEF=$def MEASURE_FILLERS=$fillers \
        MEASURE_SPEF=$folder/${level}_$kind.spef PLATFORM_DIR=$::env(PLATFORM_DIR) \
        openroad -exit -no_splash -threads $threads $scripts/m7_filled_layout.tcl
    }
  }

  # clock nets keep their coupling to the fillers, data nets lose it
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  m7_hold::run $folder/clock_nets.log env MEASURE_LIB_DIR=$lib_dir MEASURE_SDC=$::env(FUNC_SDC) \
    MEASURE_TOP_NETLIST=$folder/mxu.v MEASURE_TILE_NETLIST=$::env(TILE_FINAL_NETLIST) \
    MEASURE_TOP_CLOCK_NETS=$folder/mxu_clock_nets.txt MEASURE_TILE_CLOCK_NETS=$folder/mxu_tile_clock_nets.txt \
    sta -no_splash -threads $threads -exit $scripts/m7_filled_clock_nets.tcl
  foreach level {mxu mxu_tile} {
    foreach { set kind factor } {hold filled 0 plain unfilled 1} {
      m7_hold::run $folder/${level}_$set.spef.log tclsh $scripts/m7_filled_parasitics.tcl $folder/${level}_$kind.spef \
        $folder/${level}_$set.spef $factor 1 $folder/${level}_clock_nets.txt
    }
  }

  # flat hold timing at FF on both sets
  foreach set {hold plain} {
    m7_hold::run $folder/slacks_$set.log env M7_HOLD_LIB_DIR=$lib_dir M7_HOLD_SDC=$::env(FUNC_SDC) \
      M7_HOLD_TOP_NETLIST=$folder/mxu.v M7_HOLD_TILE_NETLIST=$::env(TILE_FINAL_NETLIST) \
      M7_HOLD_TOP_SPEF=$folder/mxu_$set.spef M7_HOLD_TILE_SPEF=$folder/mxu_tile_$set.spef \
      M7_HOLD_SLACKS=$folder/slacks_$set.txt [info nameofexecutable] -threads $threads -exit $slack_script
  }
  set filled [m7_hold::read_slacks $folder/slacks_hold.txt]
  set plain [m7_hold::read_slacks $folder/slacks_plain.txt]
  if { [lsort [dict keys $filled]] ne [lsort [dict keys $plain]] } {
    error "m7 hold: the two timing runs hold different registers"
  }

  # loss of each register, worst first
  set losses {}
  dict for { register slack } $plain {
    set loss [expr { $slack - [dict get $filled $register] }]
    if { $loss >= $least_ps } {
      lappend losses [list $register $loss]
    }
  }
  set losses [lsort -real -decreasing -index 1 $losses]

  set out [open $report w]
  puts $out [format "%-72s %9s %9s %7s" register plain filled margin]
  foreach entry $losses {
    lassign $entry register loss
    set pin [get_pins [string map {[ {\[} ] {\]}} $register]/CLK]
    if { [llength $pin] != 1 } {
      close $out
      error "m7 hold: no clock pin on $register"
    }
    set_clock_uncertainty -hold [expr { $base_ps + $loss }] $pin
    puts $out [format "%-72s %9.2f %9.2f %7.2f" $register [dict get $plain $register] [dict get $filled $register] $loss]
  }
  close $out
  set largest [expr { [llength $losses] ? [lindex $losses 0 1] : 0.0 }]
  puts [format "m7 hold: %d of %d strip registers lose hold slack at FF with the held tracks filled, at most %.2f ps" \
    [llength $losses] [dict size $plain] $largest]
}

# the constraints' own hold uncertainty again, once the repair is done
proc m7_hold::clear { report } {
  set in [open $report]
  set lines [lrange [split [read -nonewline $in] \n] 1 end]
  close $in
  foreach line $lines {
    unset_clock_uncertainty -hold [get_pins [string map {[ {\[} ] {\]}} [lindex $line 0]]/CLK]
  }
  puts "m7 hold: the extra hold uncertainty of [llength $lines] registers taken off"
}
