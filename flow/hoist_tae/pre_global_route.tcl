# ==============================================================================
# pre_global_route.tcl : double spacing for the non-leaf clock nets of the top
# ==============================================================================

# The tree builder gives its root nets a non-default rule of double spacing
# (CTS_NDR_*), and the rest of the tree and the trunk routed at the minimum.
# In run T15 the second ECO round's route, which routes every net again, laid
# two signal nets beside clknet_1_1_0_axi_clk_registers on M5 for most of its
# 142 um: its wire was unchanged, its capacitance rose from 22.7 to 34.9 fF,
# the AXI leaf behind it arrived about 25 ps later at FF, and shift-mode hold
# into u_axi_registers, which the round had repaired to 15 ps, missed by
# 14.1 ps. Every clock net that drives only buffers, inverters or partitions
# takes the root's rule, so that no route can lay a signal wire at minimum
# spacing beside it: 465 nets and about 1% of the top's wire in run T15. The
# leaf nets, which drive registers and clock gates, keep the minimum: they
# are short (919 nets, 13,737 um in run T15), none changed by more than 1 fF
# between two routes in runs T15 and B03, and with them under the rule
# (run T16's first try) the detailed route's first pass took twice as long
# with twice the violations.
set block [ord::get_db_block]
set rule NULL
foreach candidate [$block getNonDefaultRules] {
  if {[string match CTS_NDR_* [$candidate getName]]} {
    set rule $candidate
    break
  }
}
if {$rule eq "NULL"} {
  utl::error FLW 1093 "the tree left no non-default rule to give the clock nets"
}
# The rule must double the spacing of every routing layer that it names.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} continue
  if {[$layer_rule getSpacing] != 2 * [$layer getSpacing]} {
    utl::error FLW 1093 "[$rule getName] spaces [$layer getName] at [$layer_rule getSpacing], not twice [$layer getSpacing]"
  }
}
# A net drives a leaf if a load other than a buffer, an inverter or a
# partition hangs on it.
proc drives_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} continue
    return 1
  }
  return 0
}
set given 0
set kept 0
set leaves 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr kept
    continue
  }
  if {[drives_leaf $net]} {
    incr leaves
    continue
  }
  $net setNonDefaultRule $rule
  incr given
}
utl::info FLW 1094 "$given clock nets take [$rule getName]'s double spacing, $kept keep the tree's own rule, $leaves leaf nets keep the minimum"
