# ==============================================================================
# parasitics_timing.tcl : worst slacks of the top with one SPEF
# ==============================================================================

set spef   $::env(PARASITICS_SPEF)
set report $::env(PARASITICS_REPORT)

# ------------------------------------------------------------------------------
# Sign-off's inputs
# ------------------------------------------------------------------------------

# The libraries, database and constraints are read from the sign-off's own
# script of the same mode and corner, so that only the parasitics differ.
set settings [interp create -safe]
$settings eval {namespace eval ::so {}}
set channel [open $::env(PARASITICS_SETTINGS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|sdc|root) } $line]} {
    $settings eval $line
  }
}
close $channel
foreach name {libs odb sdc root} {
  if {![$settings eval [list info exists ::so::$name]]} {
    utl::error FLW 1081 "$::env(PARASITICS_SETTINGS) does not set ::so::$name"
  }
  set $name [$settings eval [list set ::so::$name]]
}
interp delete $settings

if {![file exists $spef]} {
  utl::error FLW 1082 "no parasitics $spef"
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set here [pwd]
cd $root
foreach constraints $sdc {
  source $constraints
}
cd $here

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask for arrivals while the SDC is read, and the timer
# then keeps each net's reduced model from before set_load. The file is read
# again, as sign-off does, so that the outputs' loads reach their nets.
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set_cmd_units -time ps -capacitance fF
set channel [open $report w]
puts $channel "spef $spef"
foreach {check side} {setup max hold min} {
  puts $channel "worst $check [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
}
close $channel

report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report
