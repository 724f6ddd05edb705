# ==============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ==============================================================================

proc stop {message} {
  puts "flat_timing: ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
  return $path
}

set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set libraries  [setting FLAT_LIBS]
set top_netlist  [readable [setting FLAT_TOP_NETLIST]]
set top_spef     [setting FLAT_TOP_SPEF]
set part_netlist [readable [setting FLAT_PART_NETLIST]]
set part_spef    [readable [setting FLAT_PART_SPEF]]
set instances  [setting FLAT_INSTANCES]
set sdc        [readable [setting FLAT_SDC]]
set sram_cells [setting FLAT_SRAM_CELLS]
set checks     [setting FLAT_CHECKS]
set path_count [setting FLAT_PATH_COUNT]
set report     [setting FLAT_REPORT]
set figures    [setting FLAT_FIGURES]
set clocks     [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : {}}]
set insertion_limits [expr {[llength $clocks] ? [setting FLAT_INSERTION_LIMITS] : {}}]
set skew_limit       [expr {[llength $clocks] ? [setting FLAT_SKEW_LIMIT] : {}}]
set offset_limit     [expr {[llength $clocks] ? [setting FLAT_OFFSET_LIMIT] : {}}]
set clock_sources    [expr {[llength $clocks] ? [setting FLAT_CLOCK_SOURCES] : {}}]
if {$clock_sources eq "none"} {
  set clock_sources {}
}
set session ${mode}_$corner
set start [clock seconds]

set report_file [open $report w]
set figure_file [open $figures w]

proc section {title} {
  puts "flat_timing: [string tolower $title] at [expr {[clock seconds] - $::start}] s"
  puts $::report_file "\n[string repeat = 78]\n$title\n[string repeat = 78]"
}

# A limit is a floor for slack and a ceiling for delay and skew.
proc figure {name value limit sense} {
  if {![string is integer -strict $value]} {
    set value [format %.2f $value]
  }
  if {$sense eq "floor"} {
    set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
  } else {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  }
  puts $::figure_file [format "%-40s %12s %8s %s" ${::session}_$name $value $limit $verdict]
  puts "flat_timing: $name $value (limit $limit) $verdict"
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "$command: $message"
  }
  puts -nonewline $text
  puts -nonewline $::report_file $text
  return $text
}

puts "flat_timing: session $session"
puts $report_file "Flat timing of hoist_tae, mode $mode, corner $corner"

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Every ASAP7 Liberty file repeats this warning on its output pins, and the
# platform's own flow suppresses it too.
suppress_msg 1212

foreach library $libraries {
  read_liberty [readable $library]
}

if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  stop "the Liberty units are not ps and fF, which the SDC assumes"
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

if {$top_spef eq "none"} {
  puts "flat_timing: no top parasitics, so top nets carry pin loads only: ESTIMATE"
}

# flat_timing.sh fails the session on any warning between the two markers.
puts "FLAT_LOAD_BEGIN"

read_verilog $part_netlist
read_verilog $top_netlist
link_design -no_black_boxes hoist_tae

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    stop "no instance $instance in the top netlist"
  }
  if {[get_property $cell ref_name] ne "tae_partition" || ![get_property $cell is_hierarchical]} {
    stop "$instance is not linked to the partition netlist"
  }
}

# The top's nets are read first. A partition's file adds each port net to
# the top net it continues, which a later top file would replace.
if {$top_spef ne "none"} {
  read_spef [readable $top_spef]
}
foreach instance $instances {
  read_spef -path $instance $part_spef
}

# at_mean_arrival propagates every clock once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc

# The SRAMs have a typical view only, so they take twice the derate of the
# other cells, as in the partition's own constraints.
set sram_lib_cells [get_lib_cells [lmap name $sram_cells { string cat */ $name }]]
set_timing_derate -early -cell_delay 0.90 $sram_lib_cells
set_timing_derate -late  -cell_delay 1.10 $sram_lib_cells

# The first full timing runs inside the markers too, so that its warnings (a
# generated clock cut off from its master, for one) fail the session.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

puts "FLAT_LOAD_END"

foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    stop "clock [get_name $clock] is not propagated"
  }
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

section "Parasitic annotation"
set text [captured {report_parasitic_annotation -report_unannotated}]

# A driver with no load, such as the tree builder's dummy loads, has no wire.
proc floating {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    # An input port that nothing reads has no wire either.
    set pin [sta::find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    stop "no pin or port $name, which the annotation report names"
  }
  set floating 1
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      set floating 0
      break
    }
  }
  $pins finish
  return $floating
}

# Each count is followed by its drivers, one space in, and a partially
# annotated driver by its missing loads, two spaces in. The report escapes a
# slash inside a name, so a bare one separates levels. Without the top's
# file, only drivers and loads inside the partitions are judged.
set inside_pattern "^([join $instances |])/"
set counts {}
set listed {}
set missing {}
set loadless 0
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set listed $kind 0
  } elseif {[info exists kind] && [regexp {^ (\S+)$} $line -> driver]} {
    dict incr listed $kind
    set judged [expr {$top_spef ne "none" || [regexp $inside_pattern $driver]}]
    if {$kind eq "unannotated" && $judged} {
      if {[floating $driver]} {
        incr loadless
      } else {
        lappend missing $driver
      }
    }
  } elseif {[info exists kind] && $kind ne "unannotated" && [regexp {^  (\S+)$} $line -> load]} {
    if {$judged && ($top_spef ne "none" || [regexp $inside_pattern $load])} {
      lappend missing $driver
      set judged 0
    }
  } else {
    stop "unparsed annotation line: $line"
  }
}
if {[dict size $counts] != 2 || $counts ne $listed} {
  stop "the annotation report counts $counts drivers but lists $listed"
}

puts $report_file "\nDrivers without a load: $loadless"
puts $report_file "Drivers with a load that has no parasitics: [llength $missing]"
foreach driver [lrange $missing 0 19] {
  puts $report_file "  $driver"
}

if {$top_spef eq "none"} {
  figure part_unannotated_drivers [llength $missing] 0 ceiling
} else {
  figure unannotated_drivers [llength $missing] 0 ceiling
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2

foreach {check side} {setup max hold min} {
  section "[string totitle $check]: $path_count worst paths"

  set text [captured "report_worst_slack -$side -digits 2"]
  if {![regexp "^worst slack $side (\\S+)\\s*$" $text -> wns] || ![string is double -strict $wns]} {
    stop "unparsed worst slack: $text"
  }
  set text [captured "report_tns -$side -digits 2"]
  if {![regexp "^tns $side (\\S+)\\s*$" $text -> tns] || ![string is double -strict $tns]} {
    stop "unparsed total negative slack: $text"
  }

  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
  if {![llength $ends] || abs($wns) > 1e6} {
    stop "no $check paths"
  }
  captured [list sta::report_path_ends [lrange $ends 0 [expr {$path_count - 1}]]]

  if {$check in $checks} {
    figure ${check}_wns_ps $wns 0 floor
    figure ${check}_tns_ps $tns 0 floor
  }
}

# ------------------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------------------

# {clock picoseconds} at a pin for the rising edge at the clock's source,
# whichever transition reaches the pin, on the early (min) or late (max) side
proc rise_latencies {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[string first "(clock" $tag] < 0} continue
      if {![regexp {^\d+ \S+ \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> clock edge kind]} {
        stop "unparsed clock tag at [get_full_name $pin]: $tag"
      }
      if {$kind ne "prop"} {
        stop "$clock is ideal at [get_full_name $pin]"
      }
      if {$edge ne "^"} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      set time [sta::time_sta_ui $time]
      if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

if {[llength $clocks]} {
  section "Clock insertion and skew"
  puts $report_file [join {
    "Every register clock pin of the flat design is measured: the top's flops"
    "and the partitions' flops and SRAM clock pins. The arrival is that of the"
    "rising edge at the core_clk pin (source latency 0), with propagated clocks"
    "and the session's derates, and for axi_clk it includes the divider's clock"
    "gate. Insertion is the largest late (max) arrival over a domain's pins."
    "Skew is the largest late arrival minus the smallest late arrival over the"
    "same pins, so it leaves out the early/late derate. The smallest early"
    "(min) arrival is listed for reference. Clock pins named as clock sources"
    "(FLAT_CLOCK_SOURCES; none: every register counts) are left out. The mean"
    "offset is the mean late arrival of axi_clk's pins less that of core_clk's."
  } \n]

  set levels {}
  set unclocked {}
  set pins {}
  # A flat top keeps a slash in its own cell names, so the level is found
  # by walking up the hierarchy rather than from the name.
  set top_instance [sta::top_instance]
  set sources_found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string map {\\ {}} [get_full_name [$pin instance]]] in $clock_sources} {
      lappend sources_found $name
      continue
    }
    set instance [$pin instance]
    while {[$instance parent] ne $top_instance} {
      set instance [$instance parent]
    }
    set level [get_full_name $instance]
    if {$level ni $instances} {
      set level top
    }
    dict incr levels $level
    set late  [rise_latencies $pin max]
    set early [rise_latencies $pin min]
    if {![dict size $late]} {
      lappend unclocked $name
      continue
    }
    dict for {clock time} $late {
      if {![dict exists $early $clock]} {
        stop "$clock has a late arrival but no early one at $name"
      }
      dict lappend pins $clock [list $time [dict get $early $clock] $name $level]
    }
  }

  puts $report_file "\nRegister clock pins by level:"
  dict for {level count} $levels {
    puts $report_file [format "  %-10s %8d" $level $count]
  }
  set per_part [lsort -unique [lmap instance $instances { expr {[dict exists $levels $instance] ? [dict get $levels $instance] : 0} }]]
  if {[llength $per_part] != 1 || $per_part == 0} {
    stop "the partitions do not hold the same nonzero count of register clock pins: $per_part"
  }

  puts $report_file "\nClock sources left out: $sources_found"
  if {[llength $sources_found] != [llength $clock_sources]} {
    stop "clock sources $clock_sources, found $sources_found"
  }

  puts $report_file "\nRegister clock pins that no clock reaches: [llength $unclocked]"
  foreach name [lrange $unclocked 0 19] {
    puts $report_file "  $name"
  }
  figure unclocked_register_pins [llength $unclocked] 0 ceiling

  foreach clock $clocks {
    if {![dict exists $pins $clock]} {
      stop "clock $clock reaches no register"
    }
    set entries [dict get $pins $clock]
    set by_late [lsort -real -index 0 $entries]
    lassign [lindex $by_late end] latest - latest_pin
    lassign [lindex $by_late 0] soonest - soonest_pin
    lassign [lindex [lsort -real -index 1 $entries] 0] - earliest earliest_pin
    set counts {}
    foreach entry $entries {
      dict incr counts [expr {[lindex $entry 3] eq "top" ? "top" : "partitions"}]
    }

    puts $report_file "\n$clock: [llength $entries] register clock pins\
      ([expr {[dict exists $counts top] ? [dict get $counts top] : 0}] top,\
      [expr {[dict exists $counts partitions] ? [dict get $counts partitions] : 0}] in partitions)"
    puts $report_file [format "  %-26s %9.2f ps  %s" "largest late arrival"   $latest   $latest_pin]
    puts $report_file [format "  %-26s %9.2f ps  %s" "smallest late arrival"  $soonest  $soonest_pin]
    puts $report_file [format "  %-26s %9.2f ps  %s" "smallest early arrival" $earliest $earliest_pin]
    puts $report_file [format "  %-26s %9.2f ps" "skew (late - late)" [expr {$latest - $soonest}]]

    if {![dict exists $insertion_limits $clock]} {
      stop "no insertion limit for $clock"
    }
    figure ${clock}_insertion_ps $latest [dict get $insertion_limits $clock] ceiling
    figure ${clock}_skew_ps [expr {$latest - $soonest}] $skew_limit ceiling
    set mean($clock) [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
    puts $report_file [format "  %-26s %9.2f ps" "mean late arrival" $mean($clock)]
  }
  if {[info exists mean(core_clk)] && [info exists mean(axi_clk)]} {
    set offset [expr {$mean(axi_clk) - $mean(core_clk)}]
    puts $report_file [format "\n%-28s %9.2f ps" "axi_clk mean offset" $offset]
    figure axi_clk_mean_offset_ps [expr {abs($offset)}] $offset_limit ceiling
  }
}

close $figure_file
close $report_file
puts "flat_timing: session $session done"
exit 0
