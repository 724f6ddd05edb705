# ==============================================================================
# pre_cts.tcl : trunk loads off the tree and one root per branch
# ==============================================================================

source flow/hoist_tae/columns.tcl

# The platform's clock estimate of 51 ohm/um is that of the lowest layers. The
# tree is routed mostly on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set divide_gate [$block findInst {u_divider\/u_divide_gate}]
set axi_net [[$divide_gate findITerm GCLK] getNet]

# The divider's clock gate is the source of axi_clk. It takes the LVT flavour
# of its cell (TOP_DIVIDE_GATE), like the trunk's buffers, so that its delay,
# which shrinks at FF more than the wire-loaded trunk's, is small.
$divide_gate swapMaster [[ord::get_db] findMaster $::env(TOP_DIVIDE_GATE)]

# Trunk loads
# The tree builder would give the partitions a macro tree of their own and
# clock the divider's gate as a leaf, late for axi_clk. Their clock pins and
# the gate's come off core_clk here and are hung on the trunk after the tree.
# The divide-by-2 register, which makes the gate's enable, stays on core_clk
# as one of the top's registers.
set ::trunk_loads {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string map {\\ {}} $name] eq "u_divider/u_divide_gate"} {
    lappend ::trunk_loads [list $name [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "[llength $::trunk_loads] clock pins taken off core_clk for the trunk"
if {[llength $::trunk_loads] != 9} {
  utl::error FLW 942 "expected the 8 partitions and the divider's clock gate on core_clk"
}

# Gates across columns
# A clock gate whose registers lie under more than one column point gets a
# copy for each further column, at the centre of its registers there, with
# the same inputs. Left whole, its tree spans the spine and its registers came up to
# 240 ps after the rest.
set copies 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
  set gated [[$inst findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    dict lappend groups [clock_column $x] $iterm
  }
  lassign [[$inst findITerm CLK] getAvgXY] - gate_x gate_y
  set own [clock_column $gate_x]
  if {![dict exists $groups $own]} {
    set own [lindex [dict keys $groups] 0]
  }
  dict for {column members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {round($sum_x / [llength $members])}]
    set centre_y [expr {round($sum_y / [llength $members])}]

    # A gate more than 30 um from its registers drives the wire to their tree
    # on its own, so it moves to their centre.
    if {$column eq $own} {
      if {abs($centre_x - $gate_x) + abs($centre_y - $gate_y) > 30 * [$block getDbUnitsPerMicron]} {
        $inst setLocation $centre_x $centre_y
        incr moved
      }
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$column]
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_$column]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
}
utl::info FLW 938 "$copies copies of clock gates for registers in further columns, $moved gates moved to their registers"

# Sinks by branch
# Each of the top's registers and clock gates goes to the branch of its place:
# a column point or the centre. Each branch has a root for its registers and
# one for its clock gates, which the trunk feeds after the tree, each through
# a pad that balances it to the partitions' flops. The AXI registers get a
# root of their own below the divider's clock gate, beside the AXI clock
# gates.
proc sink_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return gates
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && $pin eq "CLK"} {
    return registers
  }
  return ""
}

set sinks [dict create]
set others {}
foreach iterm [$clock_net getITerms] {
  set kind [sink_kind $iterm]
  if {$kind eq ""} {
    lappend others [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    continue
  }
  lassign [$iterm getAvgXY] - x y
  dict lappend sinks core_clk_${kind}_[clock_column $x] $iterm
}
foreach iterm [$axi_net getITerms] {
  if {[sink_kind $iterm] eq "registers"} {
    dict lappend sinks axi_clk_registers $iterm
  }
}
if {[llength $others] > 0} {
  utl::error FLW 952 "core_clk loads that are neither registers nor clock gates: [lrange $others 0 4]"
}

proc make_root {name members input_net} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)] ${name}_root]
  $root setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm Y] connect $net
  [$root findITerm A] connect $input_net
  utl::info FLW 953 "$name: [llength $members] sinks"
  return $net
}

set ::branch_roots {}
set tree_nets {}
dict for {name members} $sinks {
  set input [expr {$name eq "axi_clk_registers" ? $axi_net : $clock_net}]
  lappend tree_nets [make_root $name $members $input]
  lappend ::branch_roots ${name}_root
}
global_connect
detailed_placement

# Tree nets
# The builder is given every clock net below the roots, so that it leaves the
# trunk to the post-tree hook: the roots' nets and every clock gate's output,
# the divider's among them.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets $net
    }
  }
}

# The builder copies a clock gate or root whose loads lie far apart, and
# gives the copy's output no tree because that net is not in its list. It
# leaves the drivers of fixed cells alone, so the gates, the divider's among
# them, and the roots are held FIRM through the tree and released after it.
set ::held_drivers {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {_root$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend ::held_drivers [$inst getName]
  }
}

# The builder splits the names at white space and looks each up as it stands.
# Its repair of long clock nets is left out, because it would buffer the
# port net, which the trunk replaces.
set names {}
foreach net $tree_nets {
  lappend names [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $names " "]]
utl::info FLW 954 "tree built for [llength $names] clock nets"
