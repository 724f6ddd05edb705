# ==============================================================================
# check_names.tcl : no bare bus brackets in instance names
# ==============================================================================

# Netlist and SPEF readers take a bare "stage_reg[1]" in an instance name for
# a bus bit, so sign-off would find that instance's nets without parasitics.
# The tree names its pads with escaped brackets; this stage only reads.
read_db $::env(RESULTS_DIR)/$::env(TOP_NAMES_IN)
set block [ord::get_db_block]

set bare {}
foreach inst [$block getInsts] {
  if {[regexp {(^|[^\\])[][]} [$inst getName]]} {
    lappend bare [$inst getName]
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 971 "[llength $bare] instance names hold bare brackets, first [lindex $bare 0]"
}
utl::info FLW 970 "no instance name holds a bare bracket"
