proc stop { text } {
  puts stderr "power_breakdown: $text"
  exit 1
}

foreach name {POWER_TSV POWER_DB POWER_LEVEL POWER_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set tsv_file $::env(POWER_TSV)
set db_file $::env(POWER_DB)
set level $::env(POWER_LEVEL)
set report_file [file join [file dirname [file dirname $tsv_file]] report.json]
if { [info exists ::env(POWER_REPORT)] && $::env(POWER_REPORT) ne "" } {
  set report_file $::env(POWER_REPORT)
}
file delete -force $::env(POWER_OUT)
foreach file [list $tsv_file $db_file $report_file] {
  if { ![file readable $file] } {
    stop "no file $file"
  }
}

# sign-off's figures
set channel [open $report_file]
set report [read $channel]
close $channel
foreach figure {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw} {
  if { ![regexp "\"$figure\": (\[-+.eE0-9\]+)" $report -> signoff($figure)] } {
    stop "$report_file gives no $figure"
  }
}

# per-instance power
set channel [open $tsv_file]
set header [split [gets $channel] \t]
set columns {instance cell internal_w switching_w leakage_w total_w}
foreach column $columns {
  set position($column) [lsearch -exact $header $column]
  if { $position($column) < 0 } {
    stop "$tsv_file has no column $column"
  }
}
set line_number 1
set file_total 0.0
while { [gets $channel line] >= 0 } {
  incr line_number
  set fields [split $line \t]
  if { [llength $fields] != [llength $header] } {
    stop "$tsv_file line $line_number has [llength $fields] fields, the header [llength $header]"
  }
  set name [lindex $fields $position(instance)]
  set values {}
  foreach column {internal_w switching_w leakage_w total_w} {
    set value [lindex $fields $position($column)]
    if { ![string is double -strict $value] || $value < 0 } {
      stop "$tsv_file line $line_number: $column of $name is '$value'"
    }
    lappend values $value
  }
  lassign $values internal switching leakage total
  if { abs($internal + $switching + $leakage - $total) > 1e-6 * $total + 1e-15 } {
    stop "$tsv_file line $line_number: total_w of $name is not the sum of its parts"
  }
  if { $name eq "" || [info exists power($name)] } {
    stop "$tsv_file line $line_number: instance '$name' is empty or repeated"
  }
  set power($name) $values
  set cell($name) [lindex $fields $position(cell)]
  set file_total [expr { $file_total + $total }]
}
close $channel
if { $line_number < 2 } {
  stop "$tsv_file has no instances"
}

# layout
read_db $db_file
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  stop "$db_file holds [$block getName], not $level"
}
set instances {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![info exists power($name)] } {
    stop "$name of the layout has no row in $tsv_file"
  }
  if { [[$inst getMaster] getName] ne $cell($name) } {
    stop "$name is [[$inst getMaster] getName] in the layout and $cell($name) in $tsv_file"
  }
  set key($inst) $name
  lappend instances $inst
}
if { [llength $instances] != [array size power] } {
  stop "$tsv_file has [array size power] instances, the layout [llength $instances]"
}

set sum {}
proc add { table group inst } {
  global sum key power
  lassign $power($key($inst)) internal switching leakage total
  foreach field {count internal switching leakage total} value [list 1 $internal $switching $leakage $total] {
    if { [dict exists $sum $table $group $field] } {
      set value [expr { [dict get $sum $table $group $field] + $value }]
    }
    dict set sum $table $group $field $value
  }
}

proc driver { net } {
  if { $net eq "NULL" } {
    return NULL
  }
  set iterm [$net getFirstOutput]
  if { $iterm eq "NULL" } {
    return NULL
  }
  $iterm getInst
}

proc cell_type { inst } {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    DFF* - SDF* - ASYNC* - DHL* - DLL* { return register }
    ICG* { return gate }
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
    TIEHI* - TIELO* { return tie }
  }
  if { [[$inst getMaster] isBlock] } {
    return block
  }
  return logic
}

# clock network from the port
# Every cell on the clock nets counts as a tree cell. Its level is the number of tree cells
# between it and the port.
set clock_port [$block findBTerm mx_clk]
if { $clock_port eq "NULL" } {
  stop "$level has no port mx_clk"
}
set nets [list [$clock_port getNet]]
set depth 0
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [info exists clock_level($inst)] } {
        continue
      }
      set type [cell_type $inst]
      if { $type eq "register" || $type eq "block" } {
        continue
      }
      if { $type eq "gate" && [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      set clock_level($inst) $depth
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
  incr depth
}

# units of registers
# Indices and suffixes are dropped, so every bit of a bus and every lane share a unit. A name
# that no line below matches keeps its hierarchy as its unit.
set unit_names {
  g_lane.u_lane_*.u_mul.*                          {lane multiplier}
  {g_lane.u_lane_*.u_adder.e1_* g_lane.u_lane_*.u_adder.u_gate_e1.*} {lane adder E1}
  {g_lane.u_lane_*.u_adder.e2_* g_lane.u_lane_*.u_adder.u_gate_e2.*} {lane adder E2}
  g_lane.u_lane_*.u_generator.*                    {lane generator}
  {g_lane.u_lane_*.bank_* g_lane.u_lane_*.u_gate_bank_*} {lane banks}
  {g_lane.u_lane_*.result* g_lane.u_lane_*.u_gate_result.*} {lane result}
  g_lane.u_lane_*                                  {lane control}
  u_col_path.g_column.u_pair_adder.*               {column pair adder}
  u_col_path.g_column.u_running_adder.*            {column running adder}
  u_col_path.*                                     {column max and input}
  {a_q* b_q*}                                      {tile A/B input}
  ctl_q*                                           {tile control input}
  {ab_out* ab_ctl_out*}                            {A/B feedthrough (ab_out)}
  dn_out*                                          {drain chain (dn_out)}
  sel_line*                                        {selection line}
  {rst_n* step7_q*}                                {tile reset and schedule}
  u_strip.u_op_port.*                              {op port (S0)}
  {u_strip.s1_* u_strip.u_s1_gate*}                {operand decode (S1)}
  {u_strip.ab_out* u_strip.ab_ctl_out* u_strip.u_s2_gate*} {operand staging (S2)}
  u_strip.u_drain_buffer.g_entry.*                 {drain buffer entries}
  u_strip.u_drain_buffer.*                         {drain buffer control and port}
  {u_strip.rst_n* u_strip.wake_q*}                 {strip reset wave}
  u_strip.*                                        {sequencer and status}
}
proc lookup { table name } {
  foreach {patterns value} $table {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $value
      }
    }
  }
}
proc unit_of { name } {
  set plain [regsub {\$.*$} [regsub -all {\[[0-9]+\]} $name {}] {}]
  set unit [lookup $::unit_names $plain]
  if { $unit eq "" } {
    set unit [string range $plain 0 [string last . $plain]-1]
  }
  expr { $unit eq "" ? "top level" : $unit }
}

# classes
set named_cells {
  hold* {hold cells}
  {input* output* scan_buffer*} {port buffers}
  receiver_* {tile output receivers}
  scan_enable_* {scan enable tree}
  clock_* {named clock cells}
}
# Repair names its cells with a prefix and a number. A prefix that names logic cells as well
# (remap) belongs to the logic.
foreach inst $instances {
  if { [regexp {^([a-z_]+[a-z])_?[0-9]+$} $key($inst) -> prefix] && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
    set logic_prefix($prefix) 1
  }
}
set comb {}
foreach inst $instances {
  set name $key($inst)
  set master [[$inst getMaster] getName]
  set type [cell_type $inst]
  set named [lookup $named_cells $name]
  if { $type eq "block" } {
    set class tiles
  } elseif { $type eq "tap" } {
    set class {tap cells}
  } elseif { $type eq "fill" } {
    set class {fill and decap}
  } elseif { $type eq "tie" } {
    set class {tie cells}
  } elseif { $type eq "gate" } {
    set class {clock gates}
    regexp {^(.*)_ASAP7_75t_(.*)$} $master -> size flavour
    add gates "$size $flavour" $inst
  } elseif { $type eq "register" } {
    set class registers
    set unit($inst) [unit_of $name]
    add registers $unit($inst) $inst
  } elseif { [info exists clock_level($inst)] } {
    set class [expr { $named eq "" ? "clock tree buffers" : $named }]
    set stem [expr { $named eq "" ? "tree" : [regsub {[_0-9]+$} $name {}] }]
    add levels [format "level %2d %s" $clock_level($inst) $stem] $inst
  } elseif { [string match hold* $name] || [string match HB* $master] } {
    set class {hold cells}
  } elseif { $named ne "" } {
    set class $named
  } elseif { [regexp {^([a-z_]+[a-z])_?[0-9]+$} $name -> prefix] && ![info exists logic_prefix($prefix)] } {
    set class {repair buffers}
    add repair $prefix $inst
  } else {
    set class {combinational logic}
    lappend comb $inst
  }
  set class_of($inst) $class
  add classes $class $inst
}

# units of the remaining cells by fan-out
# A cell takes the unit that most of its nearest registers have, walking forward through every
# cell that is not a register, gate or tree cell. Ties go to the unit first in order of name.
proc walkable { inst } {
  set ends {registers {clock gates} tiles {tap cells} {fill and decap} {tie cells}}
  expr { ![info exists ::unit($inst)] && ![info exists ::clock_level($inst)] && $::class_of($inst) ni $ends }
}
proc vote { net unit } {
  global votes
  set inst [driver $net]
  if { $inst ne "NULL" && [walkable $inst] } {
    dict update votes $inst counts {
      dict incr counts $unit
    }
  }
}
set votes {}
foreach inst $instances {
  set sink {}
  switch -- $class_of($inst) {
    registers { set sink $unit($inst) }
    {clock gates} { set sink [unit_of $key($inst)] }
    tiles { set sink {tile inputs} }
  }
  if { $sink eq "" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm isClocked] } {
      continue
    }
    switch -- [[$iterm getMTerm] getName] {
      CLK { }
      SI { vote [$iterm getNet] {scan chain} }
      SE { vote [$iterm getNet] {scan enable} }
      default { vote [$iterm getNet] $sink }
    }
  }
}
foreach port [$block getBTerms] {
  if { [$port getIoType] eq "OUTPUT" } {
    vote [$port getNet] {output ports}
  }
}
while { [dict size $votes] > 0 } {
  set reached $votes
  set votes {}
  dict for {inst counts} $reached {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
    set unit($inst) $best
  }
  dict for {inst counts} $reached {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        vote [$iterm getNet] $unit($inst)
      }
    }
  }
}
foreach inst $comb {
  add logic [expr { [info exists unit($inst)] ? $unit($inst) : "no register reached" }] $inst
}
foreach inst $instances {
  if { $class_of($inst) eq "hold cells" } {
    add hold [expr { [info exists unit($inst)] ? $unit($inst) : "no register reached" }] $inst
  }
}

# totals against the file and sign-off
proc class_power { classes } {
  set total 0.0
  foreach class $classes {
    if { [dict exists $::sum classes $class] } {
      set total [expr { $total + 1e3 * [dict get $::sum classes $class total] }]
    }
  }
  return $total
}
set class_total [class_power [dict keys [dict get $sum classes]]]
set file_mw [expr { 1e3 * $file_total }]
set signoff_cells [expr { $signoff(power_mw) - $signoff(macro_power_mw) }]
if { abs($class_total - $file_mw) > 1e-4 * $file_mw } {
  stop "the classes sum to $class_total mW and $tsv_file to $file_mw mW"
}
if { abs($file_mw - $signoff_cells) > 1e-4 * $signoff_cells } {
  stop "$tsv_file sums to $file_mw mW, and $report_file gives $signoff_cells mW besides blocks"
}

# tables
set channel [open $::env(POWER_OUT) w]
proc row { label row } {
  global channel file_total
  puts $channel [format "%-36s %7d %10.4f %10.4f %10.4f %10.4f %6.2f%%" $label [dict get $row count] \
    {*}[lmap field {internal switching leakage total} { expr { 1e3 * [dict get $row $field] } }] \
    [expr { 100 * [dict get $row total] / $file_total }]]
}
proc table { title table { order total } } {
  global sum channel
  puts $channel "\n$title\n"
  puts $channel [format "%-36s %7s %10s %10s %10s %10s %7s" {} cells internal switching leakage total share]
  set rows [dict get $sum $table]
  if { $order eq "total" } {
    set names [lmap pair [lsort -real -decreasing -index 1 [lmap {name row} $rows { list $name [dict get $row total] }]] {
      lindex $pair 0 }]
  } else {
    set names [lsort [dict keys $rows]]
  }
  set all {count 0 internal 0 switching 0 leakage 0 total 0}
  foreach name $names {
    row $name [dict get $rows $name]
    foreach field {count internal switching leakage total} {
      dict set all $field [expr { [dict get $all $field] + [dict get $rows $name $field] }]
    }
  }
  row sum $all
  return $all
}

puts $channel "generated by scripts/power_breakdown.tcl from $tsv_file and $db_file"
puts $channel [format "%s, power in mW, share of the sum of the file (%.6f mW)" $level $file_mw]
set all [table "by class" classes]
table "registers by unit" registers
table "combinational logic by unit of the nearest registers in its fan-out" logic
table "clock tree cells by level from mx_clk (gates count as levels, and are listed below)" levels name
table "clock gates by size and threshold flavour" gates name
table "hold cells by unit of the nearest registers in their fan-out" hold
table "repair buffers by name" repair

puts $channel [format "\nleakage %.6f mW" [expr { 1e3 * [dict get $all leakage] }]]
puts $channel [format "sum of the file %.6f mW, sign-off's power_mw %.6f less its block power %.6f" $file_mw \
  $signoff(power_mw) $signoff(macro_power_mw)]
if { [dict exists $sum classes tiles] } {
  set tiles [dict get $sum classes tiles count]
  puts $channel [format "tiles %d x %.6f mW = %.6f mW from sign-off's block power, with the file %.6f mW" $tiles \
    [expr { $signoff(macro_power_mw) / $tiles }] $signoff(macro_power_mw) $signoff(power_mw)]
}
puts $channel [format "clock, sequential and combinational %.6f, %.6f and %.6f mW, sign-off's %.6f, %.6f and %.6f mW" \
  [class_power {{clock tree buffers} {named clock cells} {clock gates}}] [class_power registers] \
  [class_power {{combinational logic} {hold cells} {port buffers} {repair buffers} {tile output receivers} \
  {scan enable tree} {tie cells}}] $signoff(clock_power_mw) $signoff(sequential_power_mw) $signoff(combinational_power_mw)]
close $channel
puts "power_breakdown: $::env(POWER_OUT)"
