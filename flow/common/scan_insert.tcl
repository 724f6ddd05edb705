# ==============================================================================
# scan_insert.tcl : scan flop swap and chain stitching by odb
# ==============================================================================

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "no master $name"
  }
  return $master
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 972 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_pin_point {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer placed on the pin, which detailed placement later legalises.
proc scan_buffer {block name master point} {
  set inst [odb::dbInst_create $block [scan_master $master] $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  return $inst
}

# ------------------------------------------------------------------------------
# Swap after the floorplan
# ------------------------------------------------------------------------------

# SDFH has only QN, like the DFFHQN that it replaces, so with SE low the
# function is unchanged and QN keeps its polarity. In shift each flop inverts.
proc scan_swap_flops {} {
  set block    [ord::get_db_block]
  set scan_en  [scan_port_net $block scan_en]
  set swapped  0

  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $old_master -> size vt]} continue
    set new_master [scan_master SDFHx${size}_ASAP7_75t_$vt]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFFH* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left > 0} {
    utl::error FLW 973 "$left plain flops have no scan twin"
  }
  utl::info FLW 974 "$swapped flops swapped for SDFH"
}

# ------------------------------------------------------------------------------
# Stitching after global placement
# ------------------------------------------------------------------------------

# Clock domain of a scan flop in shift: core when its clock pin is reached
# from the clock port through buffers, inverters and clock gates, divided when
# the path also crosses the divider's clock gate, which test mode holds open,
# and empty otherwise.
proc scan_clock_domain {inst clock_net} {
  set net [[$inst findITerm CLK] getNet]
  set domain core
  for {set depth 0} {$depth < 24} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {$net eq $clock_net} {
      return $domain
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match */u_divide_gate [$driver getName]]} {
        set domain divided
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Members ordered in bands up the west half and down the east half
proc scan_path_in_bands {members core band} {
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set west [lrange $members 0 [expr {$half - 1}]]
  set east [lrange $members $half end]
  set path {}
  foreach side [list $west $east] direction {up down} {
    set bands [dict create]
    foreach flop $side {
      dict lappend bands [expr {([lindex $flop 1] - [$core yMin]) / $band}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      lappend path {*}$row
      incr turn
    }
  }
  return $path
}

# One chain from scan_in to scan_out through members, in the order given or
# in bands, so that it starts and ends at the south edge beside its pins.
proc scan_stitch_chain {chain members {ordered 0}} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set band  [expr {[$block getDbUnitsPerMicron] * 5}]

  if {$ordered} {
    set path $members
  } else {
    set path [scan_path_in_bands $members $core $band]
  }

  # scan_in through a buffer to the first SI
  set in_net  [scan_port_net $block scan_in\[$chain\]]
  set in_buf  [scan_buffer $block scan_in_buf_$chain BUFx2_ASAP7_75t_L [scan_pin_point $block scan_in\[$chain\]]]
  [$in_buf findITerm A] connect $in_net
  set si_net [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buf findITerm Y] connect $si_net

  foreach flop $path {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $si_net
    set si_net [[$inst findITerm QN] getNet]
    if {$si_net eq "NULL"} {
      set si_net [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
      [$inst findITerm QN] connect $si_net
    }
  }

  # the chain end replaces the RTL's tie on scan_out
  set out_bterm [$block findBTerm scan_out\[$chain\]]
  set tie_net [$out_bterm getNet]
  if {$tie_net ne "NULL"} {
    $out_bterm disconnect
    set iterms [$tie_net getITerms]
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [odb::dbNet_create $block scan_chain_${chain}_out]
  $out_bterm connect $out_net
  set out_buf [scan_buffer $block scan_out_buf_$chain BUFx2_ASAP7_75t_L [scan_pin_point $block scan_out\[$chain\]]]
  [$out_buf findITerm A] connect $si_net
  [$out_buf findITerm Y] connect $out_net

  return [llength $path]
}

# Chains 0 to chain_count-1. Flops on the divided clock take one chain of
# their own, on the pin nearest to them, so that no shift path crosses from
# one clock tree to the other. The rest share the other chains equally, each
# in its own vertical stripe, in the order of the chains' pins along the edge.
proc scan_stitch_chains {chain_count clock_port} {
  set block     [ord::get_db_block]
  set clock_net [scan_port_net $block $clock_port]

  # flops by domain
  set flops   {}
  set divided {}
  set foreign {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [scan_clock_domain $inst $clock_net]
    lassign [$inst getLocation] x y
    switch $domain {
      core    { lappend flops [list $x $y $inst] }
      divided { lappend divided [list $x $y $inst] }
      default { lappend foreign [$inst getName] }
    }
  }
  if {[llength $foreign] > 0} {
    utl::error FLW 975 "[llength $foreign] scan flops not clocked by $clock_port, e.g. [lrange $foreign 0 2]"
  }
  set core_chains $chain_count
  if {[llength $divided] > 0} {
    incr core_chains -1
  }
  if {[llength $flops] < $core_chains || $core_chains < 1} {
    utl::error FLW 976 "[llength $flops] scan flops for $core_chains chains"
  }
  set flops [lsort -integer -index 0 $flops]

  # chains in the order of their input pins along the edge
  set order {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend order [list [lindex [scan_pin_point $block scan_in\[$chain\]] 0] $chain]
  }
  set order [lsort -integer -index 0 $order]

  set lengths {}
  if {[llength $divided] > 0} {
    set sum 0
    foreach flop $divided {
      incr sum [lindex $flop 0]
    }
    set mean_x [expr {$sum / [llength $divided]}]
    set nearest 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      set pin_x [lindex $order $index 0]
      if {abs($pin_x - $mean_x) < abs([lindex $order $nearest 0] - $mean_x)} {
        set nearest $index
      }
    }
    set chain [lindex $order $nearest 1]
    set order [lreplace $order $nearest $nearest]
    lappend lengths "chain $chain [scan_stitch_chain $chain $divided] (divided clock)"
  }

  set total  [llength $flops]
  set first  0
  set stripe 0
  foreach entry $order {
    set chain [lindex $entry 1]
    incr stripe
    set last [expr {$stripe * $total / $core_chains}]
    set members [lrange $flops $first [expr {$last - 1}]]
    set first $last
    lappend lengths "chain $chain [scan_stitch_chain $chain $members]"
  }
  utl::info FLW 977 "chains stitched: [join $lengths {, }]"
}

# Chains in the order of the clock branches: the flops of one clock gate, or
# the free flops of one column, follow each other, so that a chain passes
# from one branch of the tree to another only where a group ends. Groups go
# west to east, and each is laid in rows of 5 um. The divided clock keeps a
# chain of its own as above. column_of names a proc that gives the branch
# column of an x in dbu.
proc scan_branch_key {inst column_of} {
  set net [[$inst findITerm CLK] getNet]
  set gate free
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [[$iterm getInst] getName]
    }
  }
  lassign [[$inst findITerm CLK] getAvgXY] - x y
  return [list [$column_of $x] $gate]
}

proc scan_stitch_branches {chain_count clock_port column_of} {
  set block     [ord::get_db_block]
  set clock_net [scan_port_net $block $clock_port]
  set band      [expr {[$block getDbUnitsPerMicron] * 5}]

  # flops by domain and branch
  set groups  [dict create]
  set divided {}
  set foreign {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [scan_clock_domain $inst $clock_net]
    lassign [$inst getLocation] x y
    switch $domain {
      core    { dict lappend groups [scan_branch_key $inst $column_of] [list $x $y $inst] }
      divided { lappend divided [list $x $y $inst] }
      default { lappend foreign [$inst getName] }
    }
  }
  if {[llength $foreign] > 0} {
    utl::error FLW 978 "[llength $foreign] scan flops not clocked by $clock_port, e.g. [lrange $foreign 0 2]"
  }

  # groups west to east by their mean x, each in rows
  set keyed {}
  dict for {key flops} $groups {
    set sum 0
    foreach flop $flops {
      incr sum [lindex $flop 0]
    }
    lappend keyed [list [expr {$sum / [llength $flops]}] $key]
  }
  set path {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set flops [dict get $groups [lindex $entry 1]]
    set rows [dict create]
    foreach flop $flops {
      dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -integer -index 0 [dict get $rows $row]]
      lappend path {*}[expr {$turn % 2 ? [lreverse $line] : $line}]
      incr turn
    }
  }
  set core_chains [expr {[llength $divided] > 0 ? $chain_count - 1 : $chain_count}]

  # chains in the order of their input pins along the edge
  set order {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend order [list [lindex [scan_pin_point $block scan_in\[$chain\]] 0] $chain]
  }
  set order [lsort -integer -index 0 $order]

  set lengths {}
  if {[llength $divided] > 0} {
    set sum 0
    foreach flop $divided {
      incr sum [lindex $flop 0]
    }
    set mean_x [expr {$sum / [llength $divided]}]
    set nearest 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {abs([lindex $order $index 0] - $mean_x) < abs([lindex $order $nearest 0] - $mean_x)} {
        set nearest $index
      }
    }
    set chain [lindex $order $nearest 1]
    set order [lreplace $order $nearest $nearest]
    lappend lengths "chain $chain [scan_stitch_chain $chain $divided] (divided clock)"
  }

  set total [llength $path]
  set first 0
  set piece 0
  set crossings 0
  foreach entry $order {
    set chain [lindex $entry 1]
    incr piece
    set last [expr {$piece * $total / $core_chains}]
    set members [lrange $path $first [expr {$last - 1}]]
    set first $last
    lappend lengths "chain $chain [scan_stitch_chain $chain $members 1]"
  }
  set previous ""
  foreach flop $path {
    set key [scan_branch_key [lindex $flop 2] $column_of]
    if {$previous ne "" && $key ne $previous} {
      incr crossings
    }
    set previous $key
  }
  utl::info FLW 979 "chains stitched by clock branch: [join $lengths {, }]; [dict size $groups] branches, $crossings changes of branch along the path"
}

# scan_en goes through one buffer at the pin, like the other inputs. Port
# buffering skips it while the SDC holds it by case analysis.
proc scan_buffer_enable {} {
  set block [ord::get_db_block]
  set port_net [scan_port_net $block scan_en]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::info FLW 979 "scan_en already buffered"
    return
  }
  set enable_net [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $enable_net
  }
  set enable_buf [scan_buffer $block scan_en_buf BUFx2_ASAP7_75t_L [scan_pin_point $block scan_en]]
  [$enable_buf findITerm A] connect $port_net
  [$enable_buf findITerm Y] connect $enable_net
  utl::info FLW 978 "scan_en buffered for [llength $loads] loads"
}
