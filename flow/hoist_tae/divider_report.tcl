# ==============================================================================
# divider_report.tcl : stage delays of axi_clk's source path, one corner a session
# ==============================================================================

# Reports the late arrival of the clock at each stage from the core_clk pin
# through the divider's pad buffers and clock gate, beside the mean late
# arrival of core_clk's and axi_clk's register clock pins, so that the
# corners' differences in axi_clk's mean offset can be put to their stages.
# With TOP_PROBE_FIGURES it also writes the offset, the pads' count and their
# mean delay for the divider edit of the first ECO round. It writes no
# database.

source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 1061 "report with one corner loaded, not $::env(CORNERS)"
}
set ::clock_tree_built 1
load_design $::env(TOP_PROBE_IN) $::env(TOP_PROBE_SDC)
# TOP_PROBE_SPEF=none: wires estimated from placement, clock wires on M5 as
# the tree hooks estimate them, for a database that is not routed yet
if {$::env(TOP_PROBE_SPEF) eq "none"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(RESULTS_DIR)/$::env(TOP_PROBE_SPEF)
}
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

# Means as flat timing takes them, estimated: each partition's flops counted
# at the late arrival at its pin plus the partition's mean late insertion at
# this corner from its views, beside the top's own registers
set late_file [open [file join $::env(PART_VIEWS) tae_partition_$::env(CORNERS).late]]
lassign [string trim [read $late_file]] part_late part_latest part_pins
close $late_file
lassign [::clock_arrival::measure core_clk] - top_pins -
set top_count [dict size $top_pins]
set top_sum [expr {[mean_clock_arrival core_clk] * $top_count}]
set part_sum 0.0
set part_count 0
foreach index {0 1 2 3 4 5 6 7} {
  set part_sum [expr {$part_sum + $part_pins * ([late_arrival u_part$index/core_clk] + $part_late)}]
  incr part_count $part_pins
}
set core_mean [expr {($top_sum + $part_sum) / ($top_count + $part_count)}]
set axi_mean [mean_clock_arrival axi_clk]
puts [format "  core_clk mean with the partitions' flops %8.1f ps (%d top pins, %d in partitions)" \
  $core_mean $top_count $part_count]
puts [format "  axi_clk mean offset, estimated as flat %8.1f ps" [expr {$axi_mean - $core_mean}]]

# Figures for the divider edit
if {[info exists ::env(TOP_PROBE_FIGURES)]} {
  set block [ord::get_db_block]
  set pads 0
  while {[$block findInst core_clk_divider_pad_[expr {$pads + 1}]] ne "NULL"} {
    incr pads
  }
  if {$pads == 0} {
    utl::error FLW 1064 "the divider has no pad buffer to measure"
  }
  set pad_delay [expr {([late_arrival core_clk_divider_pad_$pads/Y] - \
    [late_arrival core_clk_divider_pad_1/A]) / $pads}]
  set file [open $::env(RESULTS_DIR)/$::env(TOP_PROBE_FIGURES) w]
  puts $file [format "offset %.2f\npad_delay %.2f\npads %d" [expr {$axi_mean - $core_mean}] $pad_delay $pads]
  close $file
  puts [format "  %d divider pads of %.1f ps each" $pads $pad_delay]
}
