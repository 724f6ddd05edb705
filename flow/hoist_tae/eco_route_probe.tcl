# ==============================================================================
# eco_route_probe.tcl : does a detailed route on the routed top stay incremental?
# ==============================================================================
# A probe of run T07, run by hand, not part of the build:
#   PROBE_DB=build/hoist_tae/results/asap7/hoist_tae/base/5_2_route_drt.odb \
#   PROBE_MODE=0 PROBE_THREADS=7 openroad -exit flow/hoist_tae/eco_route_probe.tcl
# It removes the wires of every 200th routed signal net (156 nets on the top of
# run T06) and routes again. PROBE_MODE 1 also clears the route guides of
# every net that keeps its wires; PROBE_MODE 2 wraps the removal in global_route
# -start_incremental and -end_incremental, as the ECO does; PROBE_MODE 3
# extracts parasitics first (RCX rules in $RCX). The violation count at 10%
# of the first iteration tells whether the router kept the untouched nets.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set_thread_count $::env(PROBE_THREADS)
set mode $::env(PROBE_MODE)
if {$mode == 3} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX)
}
if {$mode == 2} { global_route -start_incremental }
set i 0
set destroyed {}
foreach net [$block getNets] {
  incr i
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {$i % 200 == 0} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed [$net getName]
  }
}
puts "destroyed [llength $destroyed]"
if {$mode == 1} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { $net clearGuides }
  }
}
if {$mode == 2} { global_route -end_incremental -verbose }
detailed_route -droute_end_iter 3 -verbose 1 -output_drc probe_m${mode}_drc.rpt
puts "violations [detailed_route_num_drvs]"
