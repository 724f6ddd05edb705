# ==============================================================================
# eco_corner.tcl : repair on the routed top, one corner a session
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 962 "repair with one corner loaded, not $::env(CORNERS)"
}
set kind $::env(TOP_REPAIR_KIND)
# The shift mode's SDC places its port delays at scan_clk's mean arrival
# (at_mean_arrival), which it measures only on a built tree; without this the
# input delays stood at the ideal edge and the session read -289.7 ps of hold
# at FF on input paths that sign-off passes.
set ::clock_tree_built 1
load_design $::env(TOP_REPAIR_IN) $::env(TOP_REPAIR_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc timing_summary {title} {
  puts "$title ($::env(TOP_REPAIR_KIND), $::env(CORNERS))"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
  puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}

# Places and pins before the repair
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set places_before [instance_places]
set pins_before   [net_pins]

# Clock edits (the fast session, which runs first)
# Two edits to the divider's clock, each cited to the sign-off reports of run
# T06 (slow corner, early arrivals):
# - axi_clk's registers came 19.5 ps after core_clk's on average in flat
#   timing, against the budget of 15 ps. The divider's pad buffer is moved
#   from the first trunk buffer's output to the core_clk pin's net, which is
#   28 ps earlier, so that the mean lands about 8 ps before core_clk's.
# - In the shift mode the clock mux passes core_clk from the pad straight to
#   axi_clk's tree, without the divider register's clock-to-output delay, so
#   the AXI registers were clocked 84 ps earlier than in the functional mode
#   (hold -78.7 ps on AXI-to-core paths, and -30 ps at axi_clk_out). Three pad
#   buffers of about 26 ps each on the mux's test input give that delay back.
#   The functional mode, in which the mux passes the divider, is unchanged.
set test_pads [expr {[info exists ::env(TOP_ECO_TEST_PADS)] ? $::env(TOP_ECO_TEST_PADS) : 3}]
proc eco_clock_edits {pads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TOP_PAD_BUFFER)]
  set divider_pad [$block findInst core_clk_divider_pad_1]
  if {$divider_pad eq "NULL" || [$block findInst core_clk_divider_pad_2] ne "NULL"} {
    utl::error FLW 972 "the divider has not the one pad buffer that run T06 gave it"
  }
  if {[$block findInst core_clk_test_pad_1] ne "NULL"} {
    utl::error FLW 973 "the clock edits were made already"
  }
  set port_net [[$block findBTerm core_clk] getNet]
  set pad_input [$divider_pad findITerm A]
  $pad_input disconnect
  $pad_input connect $port_net

  set test_input [[$block findInst {u_divider\/u_clock_mux}] findITerm A2]
  if {[$test_input getNet] ne [[$divider_pad findITerm Y] getNet]} {
    utl::error FLW 974 "the clock mux's test input is not on the divider's pad"
  }
  lassign [$test_input getAvgXY] - x y
  for {set index 1} {$index <= $pads} {incr index} {
    set name core_clk_test_pad_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x [expr {$y + round($index * 0.27 * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$test_input getNet]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $test_input disconnect
    $test_input connect $output
  }
  utl::info FLW 975 "divider pad on [$port_net getName], $pads pad buffers on the mux's test input"
}
# Global routing follows every change from here on, the clock edits too.
global_route -start_incremental

# Further pad buffers on the mux's test input, between the last one and the
# mux, up to TOP_ECO_TEST_PADS in all (second ECO round: five, two more).
# Cited to the sign-off of run T08: in the shift mode the output hold of
# axi_clk_out against scan_clk's mean arrival missed by 7.6 ps at FF and
# 0.3 ps at TT, and the shift mode's hold on AXI-to-core paths by 10.1 ps at
# FF, with three pad buffers.
proc eco_test_pad {pads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TOP_PAD_BUFFER)]
  set last 0
  while {[$block findInst core_clk_test_pad_[expr {$last + 1}]] ne "NULL"} {
    incr last
  }
  if {$last == 0} {
    utl::error FLW 1025 "no pad buffer on the mux's test input to add to"
  }
  for {} {$last < $pads} {incr last} {
    set test_input [[$block findInst {u_divider\/u_clock_mux}] findITerm A2]
    set previous [$block findInst core_clk_test_pad_$last]
    if {[$test_input getNet] ne [[$previous findITerm Y] getNet]} {
      utl::error FLW 1026 "the clock mux's test input is not on core_clk_test_pad_$last"
    }
    lassign [$test_input getAvgXY] - x y
    set name core_clk_test_pad_[expr {$last + 1}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x [expr {$y + round(($last + 1) * 0.27 * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$test_input getNet]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $test_input disconnect
    $test_input connect $output
  }
  utl::info FLW 1027 "$last pad buffers on the mux's test input"
}

# The clock edits go into the first session of a round (TOP_ECO_EDITS):
# clock, the two edits above; test_pad, more pad buffers; none.
set edits [expr {[info exists ::env(TOP_ECO_EDITS)] ? $::env(TOP_ECO_EDITS) : "none"}]
switch $edits {
  clock    { eco_clock_edits $test_pads; global_connect }
  test_pad { eco_test_pad $test_pads; global_connect }
  none     {}
  default  { utl::error FLW 1028 "unknown TOP_ECO_EDITS $edits" }
}

# Parasitics: every net is first estimated from placement, and then the
# extraction of the routed database (written by eco_extract.tcl in a session
# of its own) overrides the nets that it holds, except the nets that the
# clock edits or an earlier session changed: a copy of the extraction leaves
# those out (spef_drop_nets.py), so that they keep their estimates. The
# repair estimates each net that it changes itself. Without the estimate, the
# repair timed the nets that it made on wire load models (EST-0027 in run
# T07); estimated before the clock edits, the repair stopped on EST-0104
# (nets changed since the estimate).
set changed_before {}
set nets_in $::env(RESULTS_DIR)/[file rootname $::env(TOP_REPAIR_IN)].nets
if {[file exists $nets_in]} {
  set file [open $nets_in]
  set changed_before [split [string trim [read $file]] "\n"]
  close $file
}
set edited {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend edited $name
  }
}
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/$::env(TOP_REPAIR_SPEF)
set dropped [lsort -unique [concat $changed_before $edited]]
if {[llength $dropped] > 0} {
  set list $::env(RESULTS_DIR)/[file rootname $::env(TOP_REPAIR_OUT)]_in.nets
  set file [open $list w]
  puts $file [join $dropped "\n"]
  close $file
  set copy $::env(RESULTS_DIR)/[file rootname $::env(TOP_REPAIR_OUT)]_in.spef
  puts [exec python3 $::env(TOP_DIR)/spef_drop_nets.py $spef $list $copy]
  set spef $copy
}
read_spef $spef
# A mode whose SDC places its port delays at a clock's mean arrival is read
# again once the parasitics are in, so that it chooses its reference pin on
# them, as sign-off does (read without them, the shift mode's SDC took a
# register at 290.0 ps at FF as its reference).
set sdc_file [open $::env(RESULTS_DIR)/$::env(TOP_REPAIR_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {[string match *at_mean_arrival* $sdc_text]} {
  read_sdc $::env(RESULTS_DIR)/$::env(TOP_REPAIR_SDC)
  set_propagated_clock [all_clocks]
}
timing_summary "Before repair"

# Repair
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The fast session runs first and repairs hold. The slow session then repairs
# slew, setup and the slow corner's hold, which it signs off too, without
# removing buffers, so that the fast session's hold buffers stay. Since the
# route stage routes every net again, each repair keeps a margin: 5 ps of
# setup, 10 ps of hold, and slews repaired to 70% of their limit with no wire
# longer than 150 um. Without the slew margin, the repair left 62 of the
# extraction's slew misses untouched (a probe on run T06's top): nets of about
# 200 to 265 um into a partition's pins, which the extraction loads with about
# 30% more capacitance than the estimate that the repair buffers by (54.5 fF
# against 42 fF on part_pil_data[762]).
if {$kind eq "setup"} {
  repair_design_helper
  log_cmd repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 150 -verbose
  repair_timing_helper -skip_buffer_removal -setup_margin 5 -hold_margin 10
} else {
  repair_timing_helper -hold -hold_margin 10 -max_buffer_percent 40
}
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved or were resized
# are removed, so that no wire ends off its pins; the route stage removes
# the rest.
set block [ord::get_db_block]
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [dict get $places_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set dirty $name 1
  }
}

set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 963 "[dict size $dirty] nets changed, wires of $destroyed removed"
global_connect

# Routing: the guides of the changed nets. Detailed routing is the next
# stage (eco_route.tcl), once both sessions have run.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$kind.rpt
timing_summary "After repair"

# The nets changed by this session and the earlier one, for the next
# session's copy of the extraction and for the record
set nets_out $::env(RESULTS_DIR)/[file rootname $::env(TOP_REPAIR_OUT)].nets
set file [open $nets_out w]
puts $file [join [lsort -unique [concat $changed_before [dict keys $dirty]]] "\n"]
close $file

orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_REPAIR_OUT)
