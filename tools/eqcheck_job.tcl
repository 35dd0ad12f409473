lassign $argv job top clock wall threads
set libs [lrange $argv 5 end]

set quoted [lmap lib $libs { format '%s' $lib }]
set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['$::env(EQ_REF)', '$::env(EQ_REF).boxes'\]"
puts $out "  - \['$::env(EQ_NET)', '$::env(EQ_REF).boxes'\]"
puts $out "verilog_design1_top: '$top'"
puts $out "verilog_design2_top: '$top'"
puts $out "liberty_files: \[[join $quoted {, }]\]"
puts $out "mode: replace"
puts $out "golden_x: free"
puts $out "coarse_cells: true"
puts $out "clock: \['$clock'\]"
puts $out "constants: {scan_en: 0}"
puts $out "hints: \['$::env(EQ_HINTS)'\]"
puts $out "budget_wall_s: $wall"
puts $out "threads: $threads"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
