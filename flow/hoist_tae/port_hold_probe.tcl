# ==============================================================================
# port_hold_probe.tcl : one port's hold path, extracted or estimated
# ==============================================================================

# Sign-off's libraries, database and constraints of one mode and corner
set settings [interp create -safe]
$settings eval {namespace eval ::so {}}
set channel [open $::env(PROBE_SETTINGS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|sdc|root) } $line]} {
    $settings eval $line
  }
}
close $channel
foreach name {libs odb sdc root} {
  if {![$settings eval [list info exists ::so::$name]]} {
    utl::error FLW 1091 "$::env(PROBE_SETTINGS) does not set ::so::$name"
  }
  set $name [$settings eval [list set ::so::$name]]
}
interp delete $settings

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# PROBE_SPEF names an extraction; empty, the wires are estimated from the
# placement
proc load_parasitics {} {
  if {$::env(PROBE_SPEF) ne ""} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PROBE_SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(PROBE_SPEF)
    sta::set_path_divider /
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}
load_parasitics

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

# Read again after the SDC, as sign-off does, so that port loads reach nets
load_parasitics

report_checks -path_delay min -through [get_ports $::env(PROBE_PORT)] \
  -format full_clock_expanded -fields {cap slew} -digits 1
