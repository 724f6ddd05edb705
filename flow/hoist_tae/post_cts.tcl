# ==============================================================================
# post_cts.tcl : core_clk trunk, tree balance, port budgets, timing repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set pad_master   [[ord::get_db] findMaster $::env(TOP_PAD_BUFFER)]
set divider_pad_master [[ord::get_db] findMaster $::env(TOP_DIVIDER_PAD)]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# A clock buffer at x y (um) from input_net; returns its output net.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc box_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc update_estimate {} {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# Centre channel between columns 1 and 2, spine between the rows
set centre_x [expr {([lindex [box_centre u_part1] 0] + [lindex [box_centre u_part2] 0]) / 2.0}]
set spine_y  [expr {([lindex [box_centre u_part0] 1] + [lindex [box_centre u_part4] 1]) / 2.0}]
set pin_box  [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y    [expr {[$pin_box yMin] / double($dbu)}]
foreach column {0 1 2 3} {
  set column_x($column) [lindex [box_centre u_part$column] 0]
}
puts [format "Trunk: pin at y %.1f, spine centre at (%.1f, %.1f) um" $pin_y $centre_x $spine_y]

# ------------------------------------------------------------------------------
# Drivers held through the tree
# ------------------------------------------------------------------------------

foreach name $::held_drivers {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    utl::error FLW 939 "the tree builder copied [$inst getName]"
  }
}

# ------------------------------------------------------------------------------
# Trunk from the north pin to the spine centre
# ------------------------------------------------------------------------------

set segment $::env(TOP_TRUNK_SEGMENT_UM)
set port_net [[$block findBTerm core_clk] getNet]

# The core_clk roots of the tree hook, and the copies that the builder made
# of some of them, are all that is left on the port net. Each is fed from its
# column point or the centre below.
set roots {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if {![regexp {(?:^|_)core_clk_\w+?_(\w+)_root$} $name -> column] ||
      [lsearch -exact $::branch_roots [regsub {^clone_\d+_} $name {}]] < 0} {
    utl::error FLW 956 "core_clk drives $name/[[$iterm getMTerm] getName] besides the roots"
  }
  $iterm disconnect
  lappend roots [list $name $column]
}
foreach name $::branch_roots {
  if {[string match core_clk_* $name] && [lsearch -exact -index 0 $roots $name] < 0} {
    utl::error FLW 955 "$name is not on core_clk after the tree"
  }
}

# The divider's clock gate's clock pin, which the tree hook took off core_clk
set divider_pins {}
foreach name {{u_divider\/u_divide_gate}} pin {CLK} {
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 947 "$name/$pin was not taken off core_clk"
  }
  lappend divider_pins $iterm
}

set drop  [expr {$pin_y - $spine_y}]
set count [expr {int(ceil($drop / $segment))}]
set net $port_net
set trunk_nets [list $port_net]
for {set index 1} {$index <= $count} {incr index} {
  set y [expr {$pin_y - $index * $drop / $count}]
  set net [clock_buffer core_clk_trunk_$index $trunk_master $centre_x $y $net]
  lappend trunk_nets $net
}
set centre_net $net

# ------------------------------------------------------------------------------
# Branches along the spine
# ------------------------------------------------------------------------------

# West and east legs of equal length to the midpoints between columns, then
# one segment to each column point, which drives the two partitions there.
# upstream(COLUMN) lists the trunk nets from the branch's own net to the pin.
array unset ::partition_pins
set upstream(centre) [lreverse $trunk_nets]
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair near far
  set middle_x [expr {($column_x($near) + $column_x($far)) / 2.0}]
  set leg [expr {$middle_x - $centre_x}]
  set steps [expr {int(ceil(abs($leg) / $segment))}]
  set net $centre_net
  set leg_nets {}
  for {set index 1} {$index <= $steps} {incr index} {
    set x [expr {$centre_x + $index * $leg / $steps}]
    set net [clock_buffer core_clk_${side}_$index $trunk_master $x $spine_y $net]
    set leg_nets [linsert $leg_nets 0 $net]
  }
  foreach column $pair {
    set column_net [clock_buffer core_clk_column_$column $trunk_master $column_x($column) $spine_y $net]
    set upstream($column) [concat [list $column_net] $leg_nets $upstream(centre)]
    foreach part [list $column [expr {$column + 4}]] {
      [[$block findInst u_part$part] findITerm core_clk] connect $column_net
      lappend ::partition_pins($column) u_part$part/core_clk
    }
  }
}

foreach entry $roots {
  lassign $entry name column
  [[$block findInst $name] findITerm A] connect [lindex $upstream($column) 0]
  set tap($name) 0
}
foreach iterm $divider_pins {
  $iterm connect $centre_net
}
global_connect

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# ------------------------------------------------------------------------------
# Wide leaf nets
# ------------------------------------------------------------------------------

# The builder times its wires on M5, but the leaf nets, which reach the
# registers' clock pins, route on M2 and M3. In run T16 one leaf net spanned
# 92.3 um (half perimeter of its driver and registers, two groups 80 um
# apart) and routed 86 um on M2, and seven of its clock pins saw 68.3 ps of
# slew at TT against sign-off's 60 ps. A leaf net wider than
# TOP_LEAF_SPAN_UM is split at the widest gap between its registers along the
# longer side of their box: the group farther from the driver gets a copy of
# the driver, fed from the driver's own input net and placed at the group's
# centre. The widest leaf nets that passed were 71.3 um (run T15) and
# 76.1 um (run T16). Only registers count: the nets to the clock gates get
# their pads in the branch balance below, and a gate's own tree follows it.
proc leaf_split {net limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![$master isBlock] && ![string match BUF* [$master getName]] &&
              ![string match INV* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set points {}
  foreach iterm [concat [list $driver] $sinks] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $limit} {
    return 0
  }
  # The registers sorted along the longer side of their own box, parted at the
  # widest gap
  set sink_points [lrange $points 1 end]
  set sxs [lmap point $sink_points {lindex $point 0}]
  set sys [lmap point $sink_points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$sxs] - [tcl::mathfunc::min {*}$sxs] >=
                  [tcl::mathfunc::max {*}$sys] - [tcl::mathfunc::min {*}$sys] ? 0 : 1}]
  set order [lsort -real -indices [lmap point $sink_points {lindex $point $axis}]]
  set widest 0
  set cut 1
  for {set i 1} {$i < [llength $order]} {incr i} {
    set gap [expr {[lindex $sink_points [lindex $order $i] $axis] -
                   [lindex $sink_points [lindex $order [expr {$i - 1}]] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set groups [list [lrange $order 0 [expr {$cut - 1}]] [lrange $order $cut end]]
  lassign [lindex $points 0] dx dy
  set centres {}
  set distances {}
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap i $group {lindex $sink_points $i 0}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap i $group {lindex $sink_points $i 1}]] / double([llength $group])}]
    lappend centres [list $cx $cy]
    lappend distances [expr {abs($cx - $dx) + abs($cy - $dy)}]
  }
  set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  set driver_inst [$driver getInst]
  set input [[$driver_inst findITerm A] getNet]
  set name [$driver_inst getName]_split
  lassign [lindex $centres $far] cx cy
  set output [clock_buffer $name [$driver_inst getMaster] $cx $cy $input]
  foreach i [lindex $groups $far] {
    set iterm [lindex $sinks $i]
    $iterm disconnect
    $iterm connect $output
  }
  utl::info FLW 1096 [format "%s: %.1f um wide, %d of %d registers to %s at (%.1f, %.1f)" \
    [$net getName] $span [llength [lindex $groups $far]] [llength $sinks] $name $cx $cy]
  return 1
}

set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  incr split [leaf_split $net $::env(TOP_LEAF_SPAN_UM)]
}
global_connect
utl::info FLW 1097 "$split leaf nets wider than $::env(TOP_LEAF_SPAN_UM) um split"

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# Every core_clk branch is brought to the late arrival at the slow corner of
# the partitions' flops at its column: the column's pins plus the partition's
# own mean late insertion, written with its views. The centre branch takes the
# mean of the two inner columns. The partition's figure is taken with a trunk
# buffer driving its pin, whose delay the top's pin arrival holds already.
set part_file [open [file join $::env(PART_VIEWS) tae_partition_slow.late]]
lassign [string trim [read $part_file]] ::part_late ::part_latest
close $part_file
puts [format "Partition from its pin, late at the slow corner: mean %.1f ps, latest %.1f ps" \
  $::part_late $::part_latest]

# Head of a register's branch: the clock gate or root at the head of its clock
# net, through the builder's buffers and the pads
proc branch_head {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 48} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]] ||
        [regexp {_root$} [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set ::branch_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set head [branch_head [$inst findITerm [$pin port_name]]]
  if {$head ne ""} {
    dict lappend ::branch_pins $head $pin
  }
}

# Late arrival at the slow corner, in ps, of the rising clock at a pin
proc late_arrival {pin clock} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $clock slow rise]
  if {![dict exists $found $key]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found $key]]
}

# Mean late arrival of each branch's registers
proc branch_means {clock} {
  update_estimate
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {head pins} $::branch_pins {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set time [late_arrival $pin $clock]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {$count > 0} {
      dict set means $head [expr {$sum / $count}]
    }
  }
  return $means
}

proc column_target {column} {
  sta::worst_slack_cmd max
  if {$column eq "centre"} {
    return [expr {([column_target 1] + [column_target 2]) / 2.0}]
  }
  set sum 0.0
  foreach name $::partition_pins($column) {
    set sum [expr {$sum + [late_arrival [get_pins $name] core_clk]}]
  }
  return [expr {$sum / [llength $::partition_pins($column)] + $::part_late}]
}

# A pad of buffers in front of a branch's input pin, beside it, fed from net
proc set_pad {head iterm net length} {
  set pad_master [[ord::get_db] findMaster $::env(TOP_PAD_BUFFER)]
  set block [ord::get_db_block]
  # Brackets stay escaped, since netlist and SPEF readers take a bare
  # "stage_reg[1]" for a bus bit and lose the pad nets' parasitics.
  set name [string map {[ \\[ ] \\]} [string map {\\ {} / _} $head]]
  for {set index 1} {[set old [$block findInst ${name}_pad_$index]] ne "NULL"} {incr index} {
    set output [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $output
  }
  $iterm disconnect
  $iterm connect $net
  lassign [$iterm getAvgXY] - x y
  set dbu [$block getDbUnitsPerMicron]
  for {set index 1} {$index <= $length} {incr index} {
    set net [clock_buffer ${name}_pad_$index $pad_master [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu) + $index * 0.27}] [$iterm getNet]]
    $iterm disconnect
    $iterm connect $net
  }
}

# Branches: each root with its input pin, the branches below it and their
# column. A register root is its own branch, a gate root has one a gate.
set ::gate_pins [dict create]
set members [dict create]
set feed [dict create]
foreach entry $roots {
  dict set members [lindex $entry 0] {}
}
dict for {head pins} $::branch_pins {
  set inst [$block findInst $head]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set root [branch_head [$inst findITerm CLK]]
    if {[string match core_clk_gates_* $root]} {
      dict lappend members $root $head
      dict set ::gate_pins $head [$inst findITerm CLK]
      dict set feed $head [[$inst findITerm CLK] getNet]
    }
  } elseif {[string match core_clk_registers_* $head]} {
    dict lappend members $head $head
  }
}
utl::info FLW 957 "[llength $roots] core_clk roots, [dict size $::gate_pins] gated branches"

# Each round lengthens or shortens a root's pad until its latest branch,
# without the branch's own pad, is no later than the target and less than
# one pad before it, and pads each gated branch below a settled root up to
# the target. A gate whose registers are more than 15 ps late without a pad
# takes its clock from the column point itself, ahead of the gate root and
# its tree. Roots stay on their column point, because a longer wire on an
# earlier trunk net makes every later sink later too. A pad is added where it brings a branch nearer, so a branch
# ends within about 0.6 of a pad's delay below its target.
set step 25.0
set pads [dict create]
foreach entry $roots {
  dict set pads [lindex $entry 0] 0
}
dict for {head iterm} $::gate_pins {
  dict set pads $head 0
}

proc pad_change {early step} {
  return [expr {int(floor($early / $step + 0.4))}]
}

for {set round 1} {$round <= 8} {incr round} {
  set means [branch_means core_clk]
  foreach column {0 1 centre 2 3} {
    set target($column) [column_target $column]
  }
  set changed 0
  set worst 0.0
  set report {}
  foreach entry $roots {
    lassign $entry root column
    set iterm [[$block findInst $root] findITerm A]
    set latest ""
    foreach head [dict get $members $root] {
      if {![dict exists $means $head]} continue
      set own [expr {[dict get $means $head] - ($head eq $root ? 0 : [dict get $pads $head] * $step)}]
      if {$latest eq "" || $own > $latest} {
        set latest $own
      }
    }
    if {$latest eq ""} continue
    set early [expr {$target($column) - $latest}]
    set length [dict get $pads $root]
    set settled 1
    if {($early < -5.0 && $length > 0) || $early > $step} {
      set wanted [expr {max(0, $length + ($early < 0 ? -1 : [pad_change $early $step]))}]
      if {$wanted != $length} {
        set_pad $root $iterm [lindex $upstream($column) $tap($root)] $wanted
        dict set pads $root $wanted
        lappend report "$root pad $wanted"
        set settled 0
      }
    }
    if {!$settled} {
      incr changed
      continue
    }
    foreach head [dict get $members $root] {
      if {![dict exists $means $head]} continue
      set early [expr {$target($column) - [dict get $means $head]}]
      set worst [expr {max($worst, abs($early))}]
      if {![dict exists $::gate_pins $head]} continue
      set length [dict get $pads $head]
      if {$early < -15.0 && $length == 0 && [dict get $feed $head] ne [lindex $upstream($column) 0]} {
        dict set feed $head [lindex $upstream($column) 0]
        set_pad $head [dict get $::gate_pins $head] [dict get $feed $head] 0
        lappend report "[string map {\\ {}} $head] to the column point"
        incr changed
        continue
      }
      set wanted [expr {max(0, $length + [pad_change $early $step])}]
      if {$wanted != $length} {
        set_pad $head [dict get $::gate_pins $head] [dict get $feed $head] $wanted
        dict set pads $head $wanted
        incr changed
      }
    }
  }
  puts [format "Balance round %d: targets %.1f %.1f %.1f %.1f %.1f ps, worst settled branch off by %.1f ps, %d changes %s" \
    $round $target(0) $target(1) $target(centre) $target(2) $target(3) $worst $changed [join $report {, }]]
  if {$changed == 0} break
}
set means [branch_means core_clk]
set late_branches {}
foreach entry $roots {
  lassign $entry root column
  puts [format "%-28s trunk net %d, pad %2d, target %.1f ps" $root $tap($root) [dict get $pads $root] [column_target $column]]
  foreach head [dict get $members $root] {
    if {![dict exists $means $head]} continue
    set off [expr {[dict get $means $head] - [column_target $column]}]
    puts [format "    %-48s %4d pins, pad %2d, mean %.1f ps (%+.1f)" $head \
      [llength [dict get $::branch_pins $head]] [dict get $pads $head] [dict get $means $head] $off]
    if {abs($off) > 15.0} {
      lappend late_branches $head
    }
  }
}
if {[llength $late_branches]} {
  utl::warn FLW 958 "[llength $late_branches] core_clk branches more than 15 ps off their target: $late_branches"
}

# AXI branches
# The AXI register root and each AXI clock gate are padded up to the latest
# of them. The divider's tap is then the latest trunk net at which axi_clk's
# registers are not later than core_clk's, and a pad of its own beside the
# divider brings them to core_clk's mean.
set axi_heads {}
dict for {head pins} $::branch_pins {
  set inst [$block findInst $head]
  if {$head eq "axi_clk_registers_root"} {
    lappend axi_heads [list $head [$inst findITerm A]]
  } elseif {[string match ICG* [[$inst getMaster] getName]] &&
            [string match *u_divide_gate [branch_head [$inst findITerm CLK]]]} {
    lappend axi_heads [list $head [$inst findITerm CLK]]
  }
}
set axi_net [[[$block findInst {u_divider\/u_divide_gate}] findITerm GCLK] getNet]
set means [branch_means axi_clk]
set axi_target [tcl::mathfunc::max {*}[lmap entry $axi_heads { dict get $means [lindex $entry 0] }]]
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach entry $axi_heads {
    lassign $entry head iterm
    if {![dict exists $pads $head]} {
      dict set pads $head 0
      dict set feed $head [$iterm getNet]
    }
    set length [dict get $pads $head]
    set wanted [expr {max(0, $length + [pad_change [expr {$axi_target - [dict get $means $head]}] $step])}]
    if {$wanted != $length} {
      set_pad $head $iterm [dict get $feed $head] $wanted
      dict set pads $head $wanted
      incr changed
    }
  }
  set means [branch_means axi_clk]
  puts [format "AXI balance round %d: target %.1f ps, %d pads changed" $round $axi_target $changed]
  if {$changed == 0} break
}
set means [branch_means axi_clk]
foreach entry $axi_heads {
  set head [lindex $entry 0]
  puts [format "    %-48s %4d pins, pad %2d, mean %.1f ps" $head \
    [llength [dict get $::branch_pins $head]] [dict get $pads $head] [dict get $means $head]]
}

proc axi_lead {} {
  update_estimate
  return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
}

proc move_pins {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# The tap is early enough for at least one pad, whose delay the first ECO
# round's divider edit measures.
set feed_nets $trunk_nets
for {set divider_tap [expr {[llength $feed_nets] - 1}]} {$divider_tap >= 0} {incr divider_tap -1} {
  move_pins $divider_pins [lindex $feed_nets $divider_tap]
  set early [axi_lead]
  puts [format "Divider on trunk net %2d: axi_clk registers %.1f ps before core_clk's" $divider_tap $early]
  if {$early >= 0.0} break
}
if {$divider_tap < 0} {
  utl::error FLW 949 "axi_clk registers later than core_clk's from every trunk net"
}

lassign [[lindex $divider_pins 0] getAvgXY] - divider_x divider_y
set divider_step 0.0
set divider_pads 0
while {$early >= 0.5 * $divider_step && $divider_pads < 40} {
  incr divider_pads
  set pad_net [clock_buffer core_clk_divider_pad_$divider_pads $divider_pad_master \
    [expr {$divider_x / double($dbu)}] [expr {$divider_y / double($dbu) + $divider_pads * 0.27}] \
    [[lindex $divider_pins 0] getNet]]
  move_pins $divider_pins $pad_net
  set later [axi_lead]
  puts [format "Divider pad of %2d: axi_clk registers %.1f ps before core_clk's" $divider_pads $later]
  set divider_step [expr {$early - $later}]
  set early $later
}
if {abs($early) > 25.0} {
  utl::error FLW 950 [format "axi_clk registers off core_clk's by %.1f ps" $early]
}

# ------------------------------------------------------------------------------
# Forwarded clock
# ------------------------------------------------------------------------------

# true when a clock net is reached from root through buffers alone
proc ungated_clock {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# axi_clk_out is taken from the leaf net of the ungated AXI register nearest
# to its pin, so that its edge comes with those of the AXI registers. The
# port's buffer has replaced the RTL's.
set axi_root [[[$block findInst {u_divider\/u_divide_gate}] findITerm GCLK] getNet]
set out_buffer ""
foreach iterm [[[$block findBTerm axi_clk_out] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set out_buffer [$iterm getInst]
  }
}
if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
  utl::error FLW 951 "axi_clk_out has no buffer at its pin"
}
lassign [[$out_buffer findITerm A] getAvgXY] - out_x out_y
set leaf ""
set nearest ""
dict for {pin corners} [dict get [::clock_arrival::latencies] axi_clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  if {![ungated_clock $net $axi_root]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set leaf $net
  }
}
if {$leaf eq ""} {
  utl::error FLW 944 "no ungated axi_clk register for axi_clk_out"
}
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $leaf
utl::info FLW 945 "axi_clk_out from [$leaf getName], [expr {$nearest / $dbu}] um from its buffer"

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival, so the SDC is read
# again now that the tree is complete.
global_connect
read_sdc $::env(TOP_SDC_FILE)
update_estimate
puts [format "Divider on trunk net %d and %d pad buffers" $divider_tap $divider_pads]
foreach column {0 1 2 3} {
  puts [format "Column %d: partition pins at %.1f ps, partitions' flops at %.1f ps (late, slow)" $column \
    [expr {[column_target $column] - $::part_late}] [column_target $column]]
}
puts [format "Mean arrival at the slow corner: core_clk %.1f ps, axi_clk %.1f ps" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival axi_clk slow]]
report_clock_latency -include_internal_latency

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
