# ==============================================================================
# post_cts.tcl : SRAM clocks on the tree, port budgets, timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# true when a clock net is reached from the port through buffers alone
proc ungated_clock {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each SRAM gets a buffer of its own beside its pin, driven from the net that
# feeds the leaf buffer of the nearest ungated flop, so it is clocked with the
# registers around it.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set root  [$block findNet $root_name]
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
  }

  set leaf ""
  foreach flop [lsort -integer -index 0 $flops] {
    set net [[[lindex $flop 1] findITerm CLK] getNet]
    if {[ungated_clock $net $root]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 982 "no ungated leaf of $root_name for $name"
  }

  set leaf_buffer ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf_buffer [$pin getInst]
    }
  }
  set buffer_name [string map {/ _} $name]_clk_buffer
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set sram_net [odb::dbNet_create $block ${buffer_name}_out]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  utl::info FLW 983 "$name clocked by $buffer_name beside [$leaf_buffer getName]"
}
global_connect

# ------------------------------------------------------------------------------
# Clock buffers over the straps
# ------------------------------------------------------------------------------

# A clock buffer between two M5 straps draws its current along the M1 and M2
# rails, and the busiest ones stood 0.7 to 1.5 mV above the cells around them
# (run B03). With PART_CLOCK_ON_STRAPS, each buffer and inverter of the tree
# is centred on its nearest strap pair and fixed there, so that the cells
# around it move instead.
if {$::env(PART_CLOCK_ON_STRAPS)} {
  set dbu   [$block getDbUnitsPerMicron]
  set site  [[lindex [$block getRows] 0] getSite]
  set step  [$site getWidth]
  set pairs {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend pairs [list [expr {([$box xMin] + [$box xMax]) / 2 + round(0.096 * $dbu)}] [$box yMin] [$box yMax]]
    }
  }

  # Row spans and the fixed cells in them, which a buffer must not overlap
  set rows  [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set placed 0
  set skipped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach pair $pairs {
      lassign $pair x low high
      if {$centre_y < $low || $centre_y > $high} continue
      if {$best eq {} || abs($x - $centre_x) < abs($best - $centre_x)} {
        set best $x
      }
    }
    if {$best eq {}} {
      incr skipped
      continue
    }
    set row [$box yMin]
    if {![dict exists $rows $row]} {
      incr skipped
      continue
    }
    set origin [lindex [lsort -integer -index 0 [dict get $rows $row]] 0 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [expr {$origin + round(($best - $width / 2.0 - $origin) / double($step)) * $step}]
    set clash 0
    if {[dict exists $taken $row]} {
      foreach span [dict get $taken $row] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clash 1
        }
      }
    }
    set inside 0
    foreach span [dict get $rows $row] {
      if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {$clash || !$inside} {
      incr skipped
      continue
    }
    dict lappend taken $row [list $x [expr {$x + $width}]]
    $inst setLocation $x $row
    $inst setPlacementStatus FIRM
    incr placed
  }
  utl::info FLW 986 "$placed clock buffers centred on their straps, $skipped left in place"
}

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival, so the SDC is read again
# now that the tree exists.
set ::clock_tree_built 1
log_cmd read_sdc $::env(PART_SDC)
estimate_parasitics -placement

report_clock_latency -include_internal_latency

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
