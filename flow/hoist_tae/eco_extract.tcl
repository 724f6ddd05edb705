# ==============================================================================
# eco_extract.tcl : extraction of a routed top for the ECO, one corner a session
# ==============================================================================

# The ECO's repair reads its parasitics from a SPEF that this session
# writes. Extraction runs in a session of its own, because a detailed route
# after extract_parasitics in the same session takes every routed net for new
# (156,328 violations at 10% of the first iteration, against 92 without the
# extraction, in two otherwise equal probes on the routed database of run
# T06). This session writes no database.

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 976 "extract with one corner loaded, not $::env(CORNERS)"
}
load_design $::env(TOP_EXTRACT_IN) $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $::env(TOP_EXTRACT_IN)].spef
write_spef $spef
read_spef $spef

puts "Extracted $::env(TOP_EXTRACT_IN) ($::env(CORNERS))"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
