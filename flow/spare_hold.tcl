# spare clock gates and flip-flops behind the tree
# Each spare clock gate must hang on a buffer of the tree and each spare flip-flop on its gate, or
# the tree builder has stepped round them. From here on they are held like the other spares.
set block [ord::get_db_block]
set gates 0
set flops 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if { ![string match BUF* $driver] } {
      error "spare cells: clock gate [$inst getName] is not a sink of the tree"
    }
    incr gates
  } elseif { [string match SDFH* $master] } {
    set net [[$inst findITerm CLK] getNet]
    set gate [string map {_flop_0 _gate _flop_1 _gate} [$inst getName]]
    set clocked 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[$iterm getInst] getName] eq $gate } {
        set clocked 1
      }
    }
    if { !$clocked } {
      error "spare cells: flip-flop [$inst getName] is not clocked by $gate"
    }
    incr flops
  } else {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
}
if { $gates == 0 || $flops != 2 * $gates } {
  error "spare cells: $gates clock gates and $flops flip-flops behind the tree"
}
puts "spare cells: $gates clock gates are sinks of the tree, with $flops flip-flops behind them, now held"
