# ==============================================================================
# eco_route.tcl : detailed route of the repaired top, every wire anew
# ==============================================================================

# The ECO sessions (eco_corner.tcl) leave the routed top with the guides of
# every net, the changed ones routed again globally, and the wires of the
# unchanged nets. An incremental detailed route on it stopped on DRT-1231 (a
# pin of an untouched net without an access point inside a worker's box) in
# every try of run T07 that was not stopped by hand, on a new pin each time. This stage removes
# every signal and clock wire and routes the whole top again, on the kept
# guides or on a new global route (TOP_ROUTE_GRT, below), with the flow's
# own arguments, as its detailed routing stage does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ROUTE_IN) $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]

# TOP_ROUTE_GRT: kept (the guides that the ECO sessions left) or full (a
# new global route, below)
set grt_mode [expr {[info exists ::env(TOP_ROUTE_GRT)] ? $::env(TOP_ROUTE_GRT) : "kept"}]
if {$grt_mode ni {kept full}} {
  utl::error FLW 1099 "unknown TOP_ROUTE_GRT $grt_mode"
}
if {$grt_mode eq "kept" && ![grt::have_routes]} {
  utl::error FLW 1021 "$::env(TOP_ROUTE_IN) holds no route guides"
}

set block [ord::get_db_block]

# A clock net on a top-level port routes at the minimum spacing. The rule of
# double spacing that pre_global_route.tcl gives the clock nets reached the
# port net core_clk too, whose pin stands at minimum spacing beside
# s_axi_araddr[0]'s, and the first detailed route of run T16 ended on that one
# spacing violation. The full route here takes the rule back from such nets.
set port_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [llength [$net getBTerms]] > 0} {
    $net setNonDefaultRule NULL
    lappend port_nets [$net getName]
  }
}
utl::info FLW 1095 "[llength $port_nets] port nets route at the minimum spacing: $port_nets"
set removed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 1022 "wires of $removed nets removed"

# TOP_ROUTE_GRT=full: the round's sessions left the guides alone
# (TOP_ECO_GRT=none), so the whole top is routed globally again here, with
# the flow's arguments, on the layer adjustments that the floorplan stored
# and the clock nets' rules as set above. Congestion that is left is
# allowed, and its report is kept: on run B05's second round, after the
# first session's hold buffers, 15 gcells at the west edge beside the
# pil_data input buffers stayed one track over after 30 extra iterations.
# The detailed route below must still end with no violation.
if {$grt_mode eq "full"} {
  set pin_arguments {}
  append_env_var pin_arguments dbProcessNode -db_process_node 1
  append_env_var pin_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var pin_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$pin_arguments
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 1023 "[llength $unguided] connected nets without guides, e.g. [lindex $unguided 0]"
}

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -drc_report_iter_step 5 -verbose 1 {*}$arguments

set violations [detailed_route_num_drvs]
utl::info FLW 964 "$violations routing violations after the ECO's route"
if {$violations > 0} {
  utl::error FLW 965 "the ECO's route left $violations routing violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1024 "the ECO's route left unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_ROUTE_OUT)
