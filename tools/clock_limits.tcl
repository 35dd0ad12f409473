# the tree builder's own options for a skew limit and a slew aim at the register pins, in ps
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}
