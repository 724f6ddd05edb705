# ==============================================================================
# repair_corner.tcl : timing repair with one corner loaded
# ==============================================================================

# With both corners in one session, OpenSTA gives the divided and forwarded
# clocks the slow corner's latency up to the divider at the fast corner too,
# so repair chases hold misses that sign-off, one corner at a time, never
# sees. Setup and slew are repaired with the slow corner alone, and hold with
# the fast corner alone, each in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 960 "repair with one corner loaded, not $::env(CORNERS)"
}
set kind  $::env(TOP_REPAIR_KIND)
set stage $::env(TOP_REPAIR_STAGE)
load_design $::env(TOP_REPAIR_IN) $::env(TOP_REPAIR_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Parasitics
# After global routing the routes are made again in this session, so that
# the repair times global-route parasitics and reroutes what it changes.
if {$stage eq "grt"} {
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$kind.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  set estimate {estimate_parasitics -global_routing}
} else {
  set estimate {estimate_parasitics -placement}
}
{*}$estimate

puts "Before repair ($kind, $::env(CORNERS))"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# Repair
# Every shift path between flops on different branches of the tree needs hold
# buffers, more than the resizer's default cap of a fifth of the instances.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {$stage eq "grt"} {
  global_route -start_incremental
}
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
if {$stage eq "grt"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${kind}_repair.rpt
}
global_connect
{*}$estimate

puts "After repair ($kind, $::env(CORNERS))"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_REPAIR_OUT)
