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
# The session reads run-time copies of the kit's sequential Liberty files in
# which the clock gates' clock-to-GCLK arcs carry no condition, so that the
# shift mode's registers behind clock gates, the AXI registers among them,
# are clocked and repaired, as sign-off times them (gate_arc_copy.py).
set lib_key [string toupper $::env(CORNERS)]_LIB_FILES
set ::env($lib_key) [exec python3 flow/common/gate_arc_copy.py $::env(OBJECTS_DIR)/gate_arcs \
  {*}$::env($lib_key) 2>@ stderr]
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

# Divider pads (TOP_ECO_EDITS=divider, the first session of the first round)
# The probe sessions of both corners (divider_report.tcl, on this round's
# extraction) give axi_clk's mean offset from core_clk's, as flat timing
# takes it, and the delay of one pad at each corner. The pad chain in front
# of the divider's clock gate is lengthened or shortened by the count that
# brings the larger of the two offsets nearest zero, because a pad moves SS
# about twice as far as FF and the corners cannot both be zeroed.
proc read_figures {name} {
  set file [open $::env(RESULTS_DIR)/$name]
  set figures [dict create {*}[read $file]]
  close $file
  foreach key {offset pad_delay pads} {
    if {![dict exists $figures $key]} {
      utl::error FLW 1029 "$name holds no $key"
    }
  }
  return $figures
}

proc eco_divider_pads {} {
  set slow [read_figures divider_slow.fig]
  set fast [read_figures divider_fast.fig]
  set pads [dict get $slow pads]
  if {[dict get $fast pads] != $pads} {
    utl::error FLW 1030 "the probe sessions saw different divider pads"
  }
  set best 0
  set best_worst ""
  for {set change -$pads} {$change <= 8} {incr change} {
    set worst [expr {max(abs([dict get $slow offset] + $change * [dict get $slow pad_delay]),
                         abs([dict get $fast offset] + $change * [dict get $fast pad_delay]))}]
    if {$best_worst eq "" || $worst < $best_worst - 0.05} {
      set best $change
      set best_worst $worst
    }
  }
  utl::info FLW 1031 [format "divider offsets %+.1f ps (SS) and %+.1f ps (FF) with %d pads; %+d pads, expected worst %.1f ps" \
    [dict get $slow offset] [dict get $fast offset] $pads $best $best_worst]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_clock [[$block findInst {u_divider\/u_divide_gate}] findITerm CLK]
  for {set index $pads} {$index > $pads + $best} {incr index -1} {
    set pad [$block findInst core_clk_divider_pad_$index]
    set output [[$pad findITerm Y] getNet]
    set input [[$pad findITerm A] getNet]
    if {[$gate_clock getNet] ne $output} {
      utl::error FLW 1032 "the divider's gate is not on core_clk_divider_pad_$index"
    }
    $gate_clock disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    $gate_clock connect $input
  }
  set master [[ord::get_db] findMaster $::env(TOP_DIVIDER_PAD)]
  lassign [$gate_clock getAvgXY] - x y
  for {set index [expr {$pads + 1}]} {$index <= $pads + $best} {incr index} {
    set inst [odb::dbInst_create $block $master core_clk_divider_pad_$index]
    $inst setLocation $x [expr {$y + round($index * 0.27 * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$gate_clock getNet]
    set output [odb::dbNet_create $block core_clk_divider_pad_${index}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $gate_clock disconnect
    $gate_clock connect $output
  }
}

# Global routing follows every change from here on, the divider edit too,
# unless TOP_ECO_GRT is none. Then the session leaves the guides as they
# were, and the round's route stage (TOP_ROUTE_GRT=full) routes the whole top
# globally again before its detailed route. The second round's first session
# of run B05 stayed over 60 minutes in the incremental global route's maze
# routing of 6,215 nets, where a full global route of the top takes under a
# minute.
set incremental [expr {![info exists ::env(TOP_ECO_GRT)] || $::env(TOP_ECO_GRT) eq "incremental"}]
if {!$incremental && $::env(TOP_ECO_GRT) ne "none"} {
  utl::error FLW 1098 "unknown TOP_ECO_GRT $::env(TOP_ECO_GRT)"
}
if {$incremental} {
  global_route -start_incremental
}

set edits [expr {[info exists ::env(TOP_ECO_EDITS)] ? $::env(TOP_ECO_EDITS) : "none"}]
switch $edits {
  divider { eco_divider_pads; global_connect }
  none    {}
  default { utl::error FLW 1028 "unknown TOP_ECO_EDITS $edits" }
}

# Parasitics: every net is first estimated from placement, and then the
# extraction of the routed database (written by eco_extract.tcl in a session
# of its own) overrides the nets that it holds, except the nets that the
# divider edit or an earlier session of the round changed: a copy of the
# extraction leaves those out (spef_drop_nets.py), so that they keep their
# estimates. The repair estimates each net that it changes itself. Without
# the estimate, the repair timed the nets that it made on wire load models
# (EST-0027 in run T07).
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
# setup, 10 ps of hold (15 ps at FF in the second round), and slews repaired to 70% of their limit with no wire
# longer than 150 um. Without the slew margin, the repair left 62 of the
# extraction's slew misses untouched (a probe on run T06's top): nets of about
# 200 to 265 um into a partition's pins, which the extraction loads with about
# 30% more capacitance than the estimate that the repair buffers by (54.5 fF
# against 42 fF on part_pil_data[762]).
set hold_margin $::env(TOP_HOLD_MARGIN_PS)
if {$kind eq "setup"} {
  repair_design_helper
  log_cmd repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 150 -verbose
  repair_timing_helper -skip_buffer_removal -setup_margin 5 -hold_margin $hold_margin
} else {
  repair_timing_helper -hold -hold_margin $hold_margin -max_buffer_percent 40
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
if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$kind.rpt
}
timing_summary "After repair"

# The nets changed by this session and the earlier one, for the next
# session's copy of the extraction and for the record
set nets_out $::env(RESULTS_DIR)/[file rootname $::env(TOP_REPAIR_OUT)].nets
set file [open $nets_out w]
puts $file [join [lsort -unique [concat $changed_before [dict keys $dirty]]] "\n"]
close $file

orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_REPAIR_OUT)
