# ==============================================================================
# columns.tcl : clock branch of a place on the spine
# ==============================================================================

# Sinks within TOP_CENTRE_HALF_UM of the centre channel take a centre branch
# fed from the spine centre, so that the sequencer and the combine, which talk
# to both halves, share the trunk as far as it goes. The rest take the
# nearest of the four column points.
proc clock_column {x} {
  if {![info exists ::clock_column_points]} {
    set block [ord::get_db_block]
    set ::clock_column_points {}
    foreach column {0 1 2 3} {
      set box [[$block findInst u_part$column] getBBox]
      lappend ::clock_column_points [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set ::clock_centre_x [expr {([lindex $::clock_column_points 1] + [lindex $::clock_column_points 2]) / 2}]
    set ::clock_centre_half [expr {round($::env(TOP_CENTRE_HALF_UM) * [$block getDbUnitsPerMicron])}]
  }
  if {abs($x - $::clock_centre_x) <= $::clock_centre_half} {
    return centre
  }
  set best 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $::clock_column_points $index]) < abs($x - [lindex $::clock_column_points $best])} {
      set best $index
    }
  }
  return $best
}
