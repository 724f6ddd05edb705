# ==============================================================================
# eco_corner.tcl : repair on the routed top, one corner a session
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 962 "repair with one corner loaded, not $::env(CORNERS)"
}
set kind $::env(TOP_REPAIR_KIND)
load_design $::env(TOP_REPAIR_IN) $::env(TOP_REPAIR_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc timing_summary {title} {
  puts "$title ($::env(TOP_REPAIR_KIND), $::env(CORNERS))"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
}

# Extracted parasitics of the input, written by eco_extract.tcl in a session
# of its own (see there why)
read_spef $::env(RESULTS_DIR)/[file rootname $::env(TOP_REPAIR_IN)].spef
timing_summary "Before repair"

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

# Clock edits (slow session only)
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
if {$kind eq "setup"} {
  eco_clock_edits $test_pads
  global_connect
}

# Repair
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
# The slow session repairs hold as well, since the fast session's hold
# buffers are the only other repair and the slow corner's hold is signed off
# too.
if {$kind eq "setup"} {
  repair_design_helper
  repair_timing_helper
} else {
  repair_timing_helper -hold -max_buffer_percent 40
}
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved or were resized
# are removed, so that the router takes them again.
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

# A worker of the router that takes up an untouched net whose pin has no
# access point inside the worker's box stops the router (DRT-1231). Neither
# routing again the nets of the cells that abut a changed cell nor running
# pin_access first and routing again the nets of pins without an access
# point foresaw such a pin in run T07 (the latter found none, and raised the
# first iteration's violations from about 2,300 to 8,000), so the pins that
# earlier tries stopped on are routed again, and each try adds one. The make rule writes them one a line,
# as the router names them, to a file, since a make variable would expand
# the '$' in a register's name.
set retried {}
if {[info exists ::env(TOP_ECO_PINS_FILE)] && [file exists $::env(TOP_ECO_PINS_FILE)]} {
  set file [open $::env(TOP_ECO_PINS_FILE)]
  set retried [split [string trim [read $file]] "\n"]
  close $file
}
foreach pin $retried {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 966 "no pin $pin, which an earlier try named"
  }
  dict set dirty [[$iterm getNet] getName] 1
}
utl::info FLW 978 "[llength $retried] pins named by earlier tries"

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

# Routing of the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$kind.rpt

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_${kind}_drc.rpt -verbose 1 {*}$arguments

set violations [detailed_route_num_drvs]
utl::info FLW 964 "$violations routing violations after the ECO"
if {$violations > 0} {
  utl::error FLW 965 "the ECO left $violations routing violations"
}

# The repaired database is timed on its own extraction by the next session
# of eco_extract.tcl.
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_REPAIR_OUT)
