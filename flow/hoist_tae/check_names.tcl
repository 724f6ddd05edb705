# ==============================================================================
# escape_names.tcl : escape bus brackets in added instance names
# ==============================================================================

# The tree hook names its pad buffers after the clock gate they feed, with
# the gate's brackets left bare. Netlist and SPEF readers then take
# "stage_reg[1]" for a bus bit, so sign-off finds the pad nets without
# parasitics. Only names change here: no cell, wire or placement moves.
read_db $::env(RESULTS_DIR)/$::env(TOP_NAMES_IN)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|[^\\])[][]} $name]} continue
  set escaped [regsub -all {(^|[^\\])([][])} $name {\1\\\2}]
  regsub -all {(^|[^\\])([][])} $escaped {\1\\\2} escaped
  if {[$block findInst $escaped] ne "NULL"} {
    utl::error FLW 971 "$escaped exists already"
  }
  $inst rename $escaped
  incr renamed
}
utl::info FLW 970 "$renamed instance names escaped"

write_db $::env(RESULTS_DIR)/$::env(TOP_NAMES_IN)
