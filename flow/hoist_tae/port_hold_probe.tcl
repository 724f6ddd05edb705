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
# PROBE_ODB, if set, names another database to read with sign-off's settings
if {[info exists ::env(PROBE_ODB)] && $::env(PROBE_ODB) ne ""} {
  set odb $::env(PROBE_ODB)
}
# PROBE_ORDER: signoff (parasitics, SDC, parasitics again, as sign-off reads
# them) or eco (SDC, parasitics, SDC again, as eco_corner.tcl reads them)
set order [expr {[info exists ::env(PROBE_ORDER)] ? $::env(PROBE_ORDER) : "signoff"}]
if {$order ni {signoff eco}} {
  utl::error FLW 1092 "unknown PROBE_ORDER $order"
}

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

set ::clock_tree_built 1
proc read_constraints {} {
  set here [pwd]
  cd $::root
  foreach constraints $::sdc {
    source $constraints
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
if {$order eq "signoff"} {
  load_parasitics
  read_constraints
  set_operating_conditions -analysis_type on_chip_variation
  # Read again after the SDC, as sign-off does, so that port loads reach nets
  load_parasitics
} else {
  read_constraints
  load_parasitics
  read_constraints
}

# The register that each at_mean_arrival chose as its reference
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "PROBE_REFERENCE $key"
}

report_checks -path_delay min -through [get_ports $::env(PROBE_PORT)] \
  -format full_clock_expanded -fields {cap slew} -digits 1
