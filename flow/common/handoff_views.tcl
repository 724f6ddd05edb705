# ==============================================================================
# handoff_views.tcl : one corner's parasitics and Liberty, and the LEF
# ==============================================================================

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set spef   $::env(HANDOFF_SPEF)

source $::env(HANDOFF_PLATFORM_TCL)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$::env(HANDOFF_EXTRACT)} {
  # The extraction rules hold no via resistance, so the platform's RC file
  # sets it on the cut layers first, as the flow's final report does.
  source $::env(HANDOFF_RC_TCL)
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $spef
}
if {![file exists $spef]} {
  utl::error FLW 1011 "no parasitics $spef for the $corner corner"
}

# extract_parasitics does not annotate the timer, so every file is read back.
# OpenROAD finds the tree builder's escaped net names only under its own /
# divider, so each file is read that way, whatever divider its header names.
sta::set_path_divider /
read_spef $spef

# A driver with no load, such as the tree builder's dummy loads or an unread
# input, has no wire. Every other driver must be annotated in full.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 1012 "no pin $name, which the annotation report names"
  }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set loadless 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[info exists kind] && [regexp {^ (\S+)$} $line -> driver]} {
    if {$kind eq "partially unannotated" || [loaded $driver]} {
      lappend missing $driver
    } else {
      incr loadless
    }
  }
}
if {[dict size $counts] != 2} {
  utl::error FLW 1013 "unread annotation report: $annotation"
}
puts "HANDOFF_ANNOTATION $corner [dict get $counts unannotated] $loadless [llength $missing]"
if {[llength $missing] > 0} {
  utl::error FLW 1014 "[llength $missing] loaded drivers without full parasitics in $spef,\
    first [lrange $missing 0 4]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the built tree.
set ::clock_tree_built 1

# The model is written without port drivers or loads. write_timing_model
# counts the clock port's driver into every arc and so hides hold misses at
# the level above, and a port load that the SDC's own timing has reduced into
# an output's parasitics stays in that output's arcs (22 to 38 ps at SS).
rename ::set_driving_cell ::handoff_set_driving_cell
rename ::set_load ::handoff_set_load
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
read_sdc $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::set_load {}
rename ::handoff_set_driving_cell ::set_driving_cell
rename ::handoff_set_load ::set_load

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner $::env(HANDOFF_LIB)

if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

puts "HANDOFF_DONE $level $corner"
