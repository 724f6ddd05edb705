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

# Extracted parasitics
# Extraction reaches the timer only through a written and read SPEF.
proc extracted_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc timing_summary {title} {
  puts "$title ($::env(TOP_REPAIR_KIND), $::env(CORNERS))"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
}

define_process_corner -ext_model_index 0 X
extracted_parasitics [file rootname $::env(TOP_REPAIR_OUT)]_in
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

# Pins that an earlier try of this session left without an access point
# (DRT-1231) lie on nets that the repair did not touch. Their wires go too,
# so that the router takes them again.
set retried [expr {[info exists ::env(TOP_ECO_PINS)] ? $::env(TOP_ECO_PINS) : ""}]
foreach pin $retried {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    utl::error FLW 966 "no pin $pin, which an earlier try named"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $found]]
  dict set dirty [$net getName] 1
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

extracted_parasitics [file rootname $::env(TOP_REPAIR_OUT)]
timing_summary "After repair"

orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_REPAIR_OUT)
