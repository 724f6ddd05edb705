# ==============================================================================
# divider_report.tcl : stage delays of axi_clk's source path, one corner a session
# ==============================================================================

# Reports, on a routed top with its extraction, the late arrival of the clock
# at each stage from the core_clk pin through the divider's pad buffer, the
# divider register and the clock mux to axi_clk's origin, beside the mean
# late arrival of core_clk's and axi_clk's register clock pins at the top,
# so that the corners' differences in axi_clk's mean offset can be put to
# their stages. It writes no database.

source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 1061 "report with one corner loaded, not $::env(CORNERS)"
}
set ::clock_tree_built 1
load_design $::env(TOP_PROBE_IN) $::env(TOP_PROBE_SDC)
read_spef $::env(RESULTS_DIR)/$::env(TOP_PROBE_SPEF)
read_sdc $::env(RESULTS_DIR)/$::env(TOP_PROBE_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc late_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1062 "no pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::edges $vertex rise max]
  if {[dict size $found] > 0} {
    return [sta::time_sta_ui [lindex [dict values $found] 0]]
  }
  # The divider register's output carries core_clk's edge as data.
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 1063 "no late arrival at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

puts "axi_clk source path, late arrival of the rising clock ($::env(CORNERS))"
foreach pin $::env(TOP_PROBE_PINS) {
  set master [[[sta::sta_to_db_inst [[sta::find_pin $pin] instance]] getMaster] getName]
  puts [format "  %-40s %-22s %8.1f ps" $pin $master [late_arrival $pin]]
}
foreach clock {core_clk axi_clk} {
  puts [format "  mean late arrival of %s's registers %8.1f ps" $clock [mean_clock_arrival $clock]]
}
