set folder [lindex $argv 0]
if { ![file isdirectory $folder] } {
  puts "handoff_manifest: no hand-off folder $folder"
  exit 1
}

# the result of each run that checks a file: its verdict line, or that it was not run
proc last_line { file } {
  if { ![file readable $file] } {
    return "not run, $file is missing"
  }
  set in [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*$}]
  close $in
  return "[lindex $lines end] ($file)"
}

set results {}
# a report is given as LEVEL=PATH, or as a path whose folder names the level
foreach report $::env(MANIFEST_SIGNOFF) {
  if { ![regexp {^(\w+)=(.+)$} $report -> level report] } {
    set level [file tail [file dirname $report]]
  }
  set verdict "not run, $report is missing"
  if { [file readable $report] } {
    set in [open $report]
    set text [read $in]
    close $in
    set verdict "no verdict in $report"
    if { [regexp {"verdict"\s*:\s*"(\w+)"} $text -> word] } {
      set verdict "SIGNOFF $word ($report)"
    }
  }
  dict set results signoff_$level "sign-off of $level: $verdict"
}
dict set results lef_check [last_line $::env(MANIFEST_LEF_CHECK)]
dict set results view_match [last_line $::env(MANIFEST_VIEW_MATCH)]
dict set results handoff_sdc [last_line $::env(MANIFEST_HANDOFF_SDC)]
dict set results l2_trial [last_line $::env(MANIFEST_L2_TRIAL)]
dict set results block_view_match [last_line $::env(MANIFEST_BLOCK_VIEW_MATCH)]
foreach log $::env(MANIFEST_FLAT_TIMING) corner {SS FF} {
  dict set results flat_$corner [last_line $log]
}
dict set results m7_filled [last_line $folder/m7_filled_report.txt]

# where each file comes from: name pattern, make target, runs that check it
set origins {
  mxu.gds                    top-final              {signoff_mxu}
  mxu.def                    top-final              {signoff_mxu}
  mxu.v                      top-final              {signoff_mxu handoff_sdc}
  mxu_tile.gds               tile-final             {signoff_mxu_tile}
  mxu_tile.v                 tile-final             {signoff_mxu_tile handoff_sdc}
  mxu_tile.lef               tile-views             {signoff_mxu}
  mxu_tile_ss.lib            tile-views             {signoff_mxu view_match}
  mxu_tile_tt.lib            tile-views             {signoff_mxu view_match}
  mxu_tile_ff.lib            tile-views             {signoff_mxu view_match}
  mxu.lef                    block-views            {lef_check l2_trial}
  mxu_ss.lib                 block-views            {block_view_match}
  mxu_tt.lib                 block-views            {block_view_match}
  mxu_ff.lib                 block-views            {block_view_match}
  mxu_SS.spef                signoff                {signoff_mxu flat_SS view_match block_view_match handoff_sdc}
  mxu_TT.spef                signoff                {signoff_mxu view_match block_view_match}
  mxu_FF.spef                signoff                {signoff_mxu flat_FF view_match block_view_match handoff_sdc}
  mxu_tile_SS.spef           signoff                {signoff_mxu_tile flat_SS view_match block_view_match handoff_sdc}
  mxu_tile_TT.spef           signoff                {signoff_mxu_tile view_match block_view_match}
  mxu_tile_FF.spef           signoff                {signoff_mxu_tile flat_FF view_match block_view_match handoff_sdc}
  mxu_func_??.sdc            handoff-sdc            {handoff_sdc}
  mxu_shift_??.sdc           handoff-sdc            {handoff_sdc}
  mxu_tile_func_??.sdc       handoff-sdc            {handoff_sdc}
  mxu_tile_shift_??.sdc      handoff-sdc            {handoff_sdc}
  flat_timing_SS.rpt         measure-flat-timing-SS {flat_SS}
  flat_timing_FF.rpt         measure-flat-timing-FF {flat_FF}
  m7_filled_report.txt       m7-filled              {m7_filled}
}
if { [info exists ::env(MANIFEST_TOP_TARGET)] } {
  set origins [string map [list top-final $::env(MANIFEST_TOP_TARGET)] $origins]
}

set commit [string trim [exec git rev-parse HEAD]]
set changed [llength [lsearch -all -inline -not -regexp [split [exec git status --porcelain] \n] {^\s*$}]]
set rows {}
set unknown {}
foreach file [lsort [glob -nocomplain -tails -directory $folder *]] {
  if { $file eq "MANIFEST.txt" } {
    continue
  }
  set found 0
  foreach { pattern target checks } $origins {
    if { [string match $pattern $file] } {
      set found 1
      break
    }
  }
  if { !$found } {
    lappend unknown $file
    continue
  }
  set checked [expr { [llength $checks] ? [join [lmap check $checks { dict get $results $check }] {; }] : "no check of its own" }]
  lappend rows [format "%-22s %10d  %-22s %s" $file [file size $folder/$file] $target $checked]
}

set out [open $folder/MANIFEST.txt w]
set release $::env(MANIFEST_RELEASE)
if { [info exists ::env(MANIFEST_TILE_RELEASE)] && $::env(MANIFEST_TILE_RELEASE) ni [list "" $release] } {
  puts $out "hand-off of mxu, release $release, with mxu_tile as released in $::env(MANIFEST_TILE_RELEASE)"
} else {
  puts $out "hand-off of mxu and mxu_tile, release $release"
}
puts $out "commit $commit, [expr { $changed ? "with $changed files changed or new against it" : "clean tree" }]"
puts $out ""
puts $out [format "%-22s %10s  %-22s %s" file bytes "make target" "checked by"]
puts $out [join $rows \n]
close $out

if { [llength $unknown] } {
  puts "handoff_manifest: no origin known for [join $unknown {, }]"
  exit 1
}
puts "handoff_manifest: [llength $rows] files in $folder/MANIFEST.txt"
