# ==============================================================================
# pdn.tcl : power grid of the tae_partition block
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set strap_pitch  5.4
set strap_offset 0.3
set strap_pair   [expr {0.12 + 0.072 + 0.12}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# The lanes between the two grids draw most of the current, so their M5 straps
# are doubled by a second set half a pitch away. They go no denser, because the
# SRAM buses leave the grids on M4 and turn onto M5 between the straps.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set lanes_left  {}
set lanes_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set lanes_left [ord::dbu_to_microns [expr {[$box xMax] - [$core xMin]}]]
  } else {
    set lanes_right [ord::dbu_to_microns [expr {[$box xMin] - [$core xMin]}]]
  }
}
if {$lanes_left eq {} || $lanes_right eq {}} {
  utl::error FLW 911 "grid SRAMs are not on the west and east core edges"
}

set halo $::env(MACRO_ROWS_HALO_X)
set dense_first [expr {int(ceil(($lanes_left + $halo - $strap_offset) / $strap_pitch - 0.5))}]
set dense_last  [expr {int(floor(($lanes_right - $halo - $strap_offset - $strap_pair) / $strap_pitch - 0.5))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$strap_offset + ($dense_first + 0.5) * $strap_pitch}] \
  -number_of_straps [expr {$dense_last - $dense_first + 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Each SRAM gets its own M5 straps across its M4 supply rails, tied to the M6
# straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
  -cells {fakeram_256x128} -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The profile SRAM draws 60% of a pilot-grid SRAM's power over half as many
# M4 rails, and its lumped node was the partition's worst drop. A second set
# of M5 straps halves the strap pitch over it. They start half a pitch east
# of the first set, which keeps them clear of its pins on the west edge.
define_pdn_grid -name profile -voltage_domains CORE -macro -grid_over_boundary \
  -cells {fakeram_256x64} -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid profile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid profile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.7

add_pdn_connect -grid profile -layers {M4 M5}
add_pdn_connect -grid profile -layers {M5 M6}
