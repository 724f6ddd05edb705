# ==============================================================================
# eco_slew.tcl : flavour swaps on the drivers of pins over their slew limit
# ==============================================================================

# The fourth ECO round, on the third round's database, at the slow corner
# in the func mode with the second round's extraction (the swaps of the third
# round and of this one change no wire). Every pin over its slew limit gets
# its net's driver one threshold flavour faster (R to L to SL), which keeps
# outline, pins and wires; sequential drivers are swapped too, clock-network
# cells and macros never. The stage stops with an error if a pin is still
# over its limit. It times no hold: sign-off judges hold at every corner.
# The stage also makes the named swaps of TOP_SLEW_NAMED (below).
# Run B05's second round left one scan net (an SDFHx1 QN that drives its
# chain neighbour and an inverter 70 um away) at 324.9 ps against 320 ps.

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 1101 "swap with one corner loaded, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
# TOP_SLEW_FIX = 0: report the pins over their limit and swap nothing
set fix [expr {[info exists ::env(TOP_SLEW_FIX)] ? $::env(TOP_SLEW_FIX) : 1}]

# Run-time copies of the kit's sequential Liberty files, as in eco_vt.tcl
source_env_var_if_exists PLATFORM_TCL
define_corners $corner
foreach lib [exec python3 flow/common/gate_arc_copy.py $::env(OBJECTS_DIR)/gate_arcs 2>@ stderr \
               {*}$::env([string toupper $corner]_LIB_FILES)] {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$::env(TOP_SLEW_IN)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(TOP_SLEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(TOP_SLEW_SPEF)
read_sdc $::env(RESULTS_DIR)/$::env(TOP_SLEW_SDC)
set_propagated_clock [all_clocks]

# Pins over their limit, from the timer's own report. A line that is not
# one of the report's known forms stops the stage.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line - pin slack]} {
      lappend pins [list $pin $slack]
      continue
    }
    utl::error FLW 1102 "unread line in the slew report: $line"
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 1103 "the slew report lists [llength $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# The master one flavour faster with the same outline, or ""
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] - stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} { return "" }
  set faster [[ord::get_db] findMaster $stem$next]
  if {$faster eq "NULL" || [get_lib_cells -quiet $stem$next] eq ""
      || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  return $faster
}

proc slew_summary {title} {
  puts "$title ($::env(CORNERS), $::env(TOP_SLEW_SDC))"
  report_worst_slack -max
  report_check_types -max_slew -violators
  puts "slew misses [sta::max_slew_violation_count]"
}

slew_summary "Before the swaps"
set swaps 0
set round 0
while {$fix && [llength [set violators [slew_violators]]] > 0 && $round < 3} {
  incr round
  set swapped_now 0
  foreach entry $violators {
    lassign $entry pin_name slack
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      utl::warn FLW 1104 "$pin_name is on the clock net [$db_net getName]; not swapped"
      continue
    }
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set faster [faster_master $master]
      if {$faster eq ""} {
        utl::warn FLW 1105 "[$inst getName] ([$master getName]) has no faster flavour"
        continue
      }
      utl::info FLW 1106 [format "%s: %.2f ps over; driver %s %s to %s" \
        $pin_name [expr {-$slack}] [$inst getName] [$master getName] [$faster getName]]
      replace_cell [get_cells [$inst getName]] [get_lib_cells [$faster getName]]
      incr swaps
      incr swapped_now
    }
  }
  if {$swapped_now == 0} break
}

# Named swaps (TOP_SLEW_NAMED: INSTANCE:MASTER ...), each to another
# flavour of the same cell, for paths that only flat timing reads
if {[info exists ::env(TOP_SLEW_NAMED)]} {
  foreach pair $::env(TOP_SLEW_NAMED) {
    if {![regexp {^([^:]+):(.+)$} $pair - inst_name master_name]} {
      utl::error FLW 1109 "TOP_SLEW_NAMED entry $pair is not INSTANCE:MASTER"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 1110 "no instance $inst_name or no master $master_name"
    }
    set old [$inst getMaster]
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$old getName] - old_stem
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name - new_stem
    if {![info exists old_stem] || ![info exists new_stem] || $old_stem ne $new_stem
        || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      utl::error FLW 1111 "$inst_name ([$old getName]) cannot become $master_name: not a flavour of the same cell"
    }
    unset old_stem new_stem
    utl::info FLW 1112 "$inst_name: [$old getName] to $master_name (named)"
    if {$fix} {
      replace_cell [get_cells $inst_name] [get_lib_cells $master_name]
      incr swaps
    }
  }
}
slew_summary "After the swaps"
set left [sta::max_slew_violation_count]
utl::info FLW 1107 "$swaps swaps, $left pins over their slew limit"
if {$left > 0} {
  utl::error FLW 1108 "$left pins stay over their slew limit at $corner"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_SLEW_OUT)
