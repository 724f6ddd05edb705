# ==============================================================================
# eco_vt.tcl : threshold-voltage swaps on the routed top, one corner a session
# ==============================================================================

# A swap keeps the routed wires: ASAP7's R, L and SL flavours of a cell share
# outline, pins and blockages and differ only in their implant layers.
# Clock-network cells, sequential cells, macros and partitions are never
# swapped, and a cell swapped one way is not swapped back the other way.

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 1041 "swap with one corner loaded, not $::env(CORNERS)"
}
set kind    $::env(TOP_VT_KIND)
set target  $::env(TOP_VT_TARGET)
set limit   [expr {[info exists ::env(TOP_VT_ENDPOINTS)] ? $::env(TOP_VT_ENDPOINTS) : 50}]
# TOP_VT_FIX = 0: a check session, which only takes earlier swaps back
set fix     [expr {[info exists ::env(TOP_VT_FIX)] ? $::env(TOP_VT_FIX) : 1}]
set session $::env(RUN_LOG_NAME_STEM)
if {$kind ni {setup hold}} {
  utl::error FLW 1042 "TOP_VT_KIND is setup or hold, not $kind"
}
set delay [dict get {setup max hold min} $kind]

# The session reads run-time copies of the kit's sequential Liberty files in
# which the clock gates' clock-to-GCLK arcs carry no condition, so that the
# shift mode's registers behind clock gates are clocked, as in sign-off
# (gate_arc_copy.py gives the reason; run T09: the second round's shift
# session, on the kit's files, read +10.1 ps of hold on an AXI input where
# sign-off read -1.0 ps).
source_env_var_if_exists PLATFORM_TCL
set corner $::env(CORNERS)
define_corners $corner
foreach lib [exec python3 flow/common/gate_arc_copy.py $::env(OBJECTS_DIR)/gate_arcs 2>@ stderr \
               {*}$::env([string toupper $corner]_LIB_FILES)] {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$::env(TOP_VT_IN)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(TOP_VT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(TOP_VT_SPEF)
read_sdc $::env(RESULTS_DIR)/$::env(TOP_VT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Flavours
# ------------------------------------------------------------------------------

# Flavour suffixes from the slowest to the fastest
set ::vt_order {R L SL}

proc vt_split {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master - stem flavour]} {
    return {}
  }
  return [list $stem $flavour]
}

# The master one flavour slower (hold) or faster (setup), or "" at the end
proc vt_next {master kind} {
  set split [vt_split $master]
  if {$split eq ""} { return "" }
  lassign $split stem flavour
  set index [lsearch -exact $::vt_order $flavour]
  incr index [expr {$kind eq "setup" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $::vt_order]} { return "" }
  set name $stem[lindex $::vt_order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet $name] eq ""} {
    return ""
  }
  return $name
}

# A cell that may be swapped: a combinational standard cell off the clock
# network
proc vt_swappable {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  # ASAP7's sequential cells: flops, latches, clock gates
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC|TIE)} [$master getName]]} { return 0 }
  if {[vt_split [$master getName]] eq ""} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc vt_swap {inst_name master} {
  replace_cell [get_cells $inst_name] [get_lib_cells $master]
}

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

proc endpoint_slack {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} { return 1e30 }
  return [get_property [lindex $ends 0] slack]
}

# Worst slack of any path through the cell's outputs
proc cell_slack {inst_name delay} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $ends] > 0} {
      set worst [expr {min($worst, [get_property [lindex $ends 0] slack])}]
    }
  }
  return $worst
}

# Cells on an endpoint's worst path, the slowest stage first (a cell's delay
# from its input pin's arrival to its output pin's), so that the cells that
# gain most are tried first
proc path_cells {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} { return {} }
  set stages {}
  set previous ""
  foreach point [get_property [lindex $ends 0] points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $point_pin is_port] && $previous ne ""
        && [get_property $point_pin direction] eq "output"} {
      set name [get_full_name [get_cells -of_objects $point_pin]]
      lappend stages [list $name [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set cells {}
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    set name [lindex $stage 0]
    if {$name ni $cells} { lappend cells $name }
  }
  return $cells
}

proc report_summary {title} {
  puts "$title ($::env(TOP_VT_KIND), $::env(CORNERS), $::env(TOP_VT_SDC))"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ------------------------------------------------------------------------------
# The round's list: session, kind, instance, master before, master after,
# state (kept or taken back)
# ------------------------------------------------------------------------------

set list_file $::env(RESULTS_DIR)/$::env(TOP_VT_LIST)
set swaps {}
if {[file exists $list_file]} {
  set file [open $list_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      utl::error FLW 1043 "unparsed line in $list_file: $line"
    }
    lappend swaps $fields
  }
  close $file
}

report_summary "Before the swaps"

# ------------------------------------------------------------------------------
# 0. The divider pads' flavours (TOP_VT_EDITS=divider, the round's first
#    session)
# ------------------------------------------------------------------------------

# The probe sessions of both corners (divider_report.tcl, on this round's
# database and extraction, figures TOP_VT_FIGURES_slow.fig and _fast.fig)
# give axi_clk's mean offset as flat timing takes it, with the pads as they
# are and with every pad of each flavour. The offset of a mix is taken as
# the mean of the three uniform offsets, weighted by the pads of each
# flavour. The mix that brings the larger of the two corners' offsets nearest
# zero is set, with the fewest swaps among mixes within 0.05 ps of it. This
# trims what the first round's pad count left after two full routes (run
# T12: +27.3 ps at SS and +3.2 ps at FF in flat timing with six LVT pads),
# and keeps every wire.
proc read_divider_figures {name} {
  set path $::env(RESULTS_DIR)/$name
  if {![file exists $path]} {
    utl::error FLW 1071 "no divider figures $name"
  }
  set file [open $path]
  set figures [dict create {*}[read $file]]
  close $file
  foreach key {offset pads offset_R offset_L offset_SL} {
    if {![dict exists $figures $key]} {
      utl::error FLW 1072 "$name holds no $key"
    }
  }
  return $figures
}

proc divider_flavours {session} {
  set stem [expr {[info exists ::env(TOP_VT_FIGURES)] ? $::env(TOP_VT_FIGURES) : "divider3"}]
  set slow [read_divider_figures ${stem}_slow.fig]
  set fast [read_divider_figures ${stem}_fast.fig]
  set pads [dict get $slow pads]
  if {[dict get $fast pads] != $pads} {
    utl::error FLW 1073 "the probe sessions saw different divider pads"
  }
  set block [ord::get_db_block]
  set current {}
  for {set index 1} {$index <= $pads} {incr index} {
    set inst [$block findInst core_clk_divider_pad_$index]
    if {$inst eq "NULL"} {
      utl::error FLW 1074 "no core_clk_divider_pad_$index, which the probe measured"
    }
    set split [vt_split [[$inst getMaster] getName]]
    if {$split eq ""} {
      utl::error FLW 1075 "core_clk_divider_pad_$index has no threshold flavour"
    }
    lappend current [lindex $split 1]
  }
  if {[$block findInst core_clk_divider_pad_[expr {$pads + 1}]] ne "NULL"} {
    utl::error FLW 1076 "more divider pads than the probe measured"
  }
  # Pads whose offsets already lie within TOP_DIVIDER_OFFSET_PS stay as they
  # are. The default of 0 always sets the best mix; run T15's probe took 10.
  set target [expr {[info exists ::env(TOP_DIVIDER_OFFSET_PS)] ? $::env(TOP_DIVIDER_OFFSET_PS) : 0}]
  set now_worst [expr {max(abs([dict get $slow offset]), abs([dict get $fast offset]))}]
  if {$now_worst <= $target} {
    utl::info FLW 1079 [format "divider offsets %+.1f ps (SS) and %+.1f ps (FF) with pads %s, within %.1f ps: no swaps" \
      [dict get $slow offset] [dict get $fast offset] [join $current ,] $target]
    return {}
  }

  # Each mix as counts of R, L and SL; the pads are set in chain order, R
  # first, so that a mix needs the fewest swaps from the chain as it is.
  set best ""
  for {set count_r 0} {$count_r <= $pads} {incr count_r} {
    for {set count_sl 0} {$count_r + $count_sl <= $pads} {incr count_sl} {
      set count_l [expr {$pads - $count_r - $count_sl}]
      set worst 0.0
      foreach figures [list $slow $fast] {
        set offset [expr {($count_r * [dict get $figures offset_R] + $count_l * [dict get $figures offset_L] +
                           $count_sl * [dict get $figures offset_SL]) / double($pads)}]
        set worst [expr {max($worst, abs($offset))}]
      }
      set mix [concat [lrepeat $count_r R] [lrepeat $count_l L] [lrepeat $count_sl SL]]
      set changes 0
      foreach now $current want $mix {
        if {$now ne $want} { incr changes }
      }
      if {$best eq "" || $worst < [lindex $best 0] - 0.05 ||
          ($worst < [lindex $best 0] + 0.05 && $changes < [lindex $best 1])} {
        set best [list $worst $changes $mix]
      }
    }
  }
  lassign $best worst changes mix
  utl::info FLW 1077 [format "divider offsets %+.1f ps (SS) and %+.1f ps (FF) with pads %s; pads %s, expected worst %.1f ps, %d swaps" \
    [dict get $slow offset] [dict get $fast offset] [join $current ,] [join $mix ,] $worst $changes]
  set made {}
  set index 0
  foreach now $current want $mix {
    incr index
    if {$now eq $want} continue
    set inst_name core_clk_divider_pad_$index
    set before [get_property [get_cells $inst_name] ref_name]
    regsub {_(R|L|SL)$} $before _$want after
    vt_swap $inst_name $after
    lappend made [list $session divider $inst_name $before $after kept]
  }
  return $made
}

set divider_made {}
set edits [expr {[info exists ::env(TOP_VT_EDITS)] ? $::env(TOP_VT_EDITS) : "none"}]
switch $edits {
  divider {
    set divider_made [divider_flavours $session]
    # OpenSTA keeps a generated clock's source latency from before the
    # swaps until the SDC is read again.
    read_sdc $::env(RESULTS_DIR)/$::env(TOP_VT_SDC)
    set_propagated_clock [all_clocks]
    report_summary "After the divider pads' swaps"
  }
  none    {}
  default { utl::error FLW 1078 "unknown TOP_VT_EDITS $edits" }
}

# ------------------------------------------------------------------------------
# 1. Earlier swaps of the other kind, checked here
# ------------------------------------------------------------------------------

set taken_back {}
set swapped_other {}
set swapped_same {}
foreach swap $swaps {
  lassign $swap from_session swap_kind inst before after state
  if {$state ne "kept"} continue
  # The divider pads are clock cells, set for axi_clk's offset, not a path.
  if {$swap_kind eq "divider"} continue
  if {$swap_kind eq $kind} {
    lappend swapped_same $inst
    continue
  }
  lappend swapped_other $inst
  set slack [cell_slack $inst $delay]
  if {$slack < $target} {
    vt_swap $inst $before
    lappend taken_back [list $session $swap_kind $inst $after $before "taken back"]
    utl::warn FLW 1044 [format "%s swap on %s taken back: %s slack %.2f ps here, target %.2f ps" \
      $swap_kind $inst $kind $slack $target]
  } else {
    utl::info FLW 1045 [format "%s swap on %s holds: %s slack %.2f ps" $swap_kind $inst $kind $slack]
  }
}

# ------------------------------------------------------------------------------
# 2. Swaps on the endpoints below the target
# ------------------------------------------------------------------------------

set endpoints {}
if {$fix} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $limit \
    -endpoint_path_count 1 -slack_max $target]
  foreach end $ends {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
}
utl::info FLW 1046 "[llength $endpoints] endpoints below the $kind target of $target ps (at most $limit taken)"

set made {}
set unmet {}
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} { set pin [get_ports $endpoint] }
  set slack [endpoint_slack $pin $delay]
  set start $slack
  set tried {}
  while {$slack < $target} {
    set progress 0
    foreach inst [path_cells $pin $delay] {
      if {$inst in $tried || $inst in $swapped_other || ![vt_swappable $inst]} continue
      lappend tried $inst
      set before [get_property [get_cells $inst] ref_name]
      set after [vt_next $before $kind]
      if {$after eq ""} continue
      vt_swap $inst $after
      set now [endpoint_slack $pin $delay]
      if {$now > $slack} {
        lappend made [list $session $kind $inst $before $after kept]
        lappend swapped_same $inst
        set slack $now
        set progress 1
        # A cell may go one step further on a later pass.
        set tried [lsearch -all -inline -not -exact $tried $inst]
        if {$slack >= $target} break
      } else {
        vt_swap $inst $before
      }
    }
    if {!$progress} break
  }
  utl::info FLW 1047 [format "%s: %s slack %.2f ps to %.2f ps" $endpoint $kind $start $slack]
  if {$slack < $target} {
    lappend unmet [format "%s %.2f" $endpoint $slack]
  }
}

# ------------------------------------------------------------------------------
# 3. Database and list
# ------------------------------------------------------------------------------

set file [open $list_file a]
if {[llength $swaps] == 0} {
  puts $file "# Generated by flow/hoist_tae/eco_vt.tcl: session kind instance before after state"
}
foreach swap [concat $divider_made $taken_back $made] {
  puts $file [join $swap "\t"]
}
close $file

utl::info FLW 1048 "[llength $made] swaps made, [llength $taken_back] taken back, [llength $unmet] endpoints still below the target"
foreach line $unmet {
  utl::warn FLW 1049 "below the $kind target after the swaps: $line"
}
report_summary "After the swaps"
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_VT_OUT)
