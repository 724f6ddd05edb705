# ==============================================================================
# abstract.tcl : LEF and one corner's Liberty of the partition
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 931 "write one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set stage  $::env(PART_STAGE)
set views  $::env(PART_VIEWS)
set names  {slow slow fast fast typ typical}

read_db $::env(RESULTS_DIR)/$stage.odb

# The port budgets and the arcs count from the built tree.
if {[file exists $::env(RESULTS_DIR)/4_1_cts.odb] && ![string match {[123]_*} $stage]} {
  set ::clock_tree_built 1
}

# The view is written without port drivers or loads. write_timing_model
# counts the clock port's driver into every arc and so hides hold misses at
# the top, and a port load that timing has reduced into an output's
# parasitics stays in that output's arcs.
rename ::set_driving_cell ::sdc_set_driving_cell
rename ::set_load ::sdc_set_load
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
read_sdc $::env(PART_SDC)
rename ::set_driving_cell {}
rename ::set_load {}
rename ::sdc_set_driving_cell ::set_driving_cell
rename ::sdc_set_load ::set_load

# A routed stage has its extracted parasitics, an earlier one an estimate.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]

file mkdir $views
set name [dict get $names $corner]
write_timing_model -library_name tae_partition_$name $views/tae_partition_$name.lib
write_abstract_lef -bloat_occupied_layers $views/tae_partition.lef

# Mean insertion of the registers from the clock pin, which the top's tree
# balances its own registers against
set insertion [open $views/tae_partition_$name.insertion w]
puts $insertion [format %.1f [mean_clock_arrival core_clk]]
close $insertion

# Late arrival of every register and SRAM clock pin
# At the top a trunk buffer drives the clock pin, so the late figures that
# the top's trees are balanced against are taken with one in front of it,
# from the pin. The buffer's own delay is in the top's arrival at the pin.
set_driving_cell -lib_cell BUFx12_ASAP7_75t_L -pin Y [get_ports core_clk]
sta::worst_slack_cmd max
set at_pin [::clock_arrival::edges [lindex [[sta::find_pin core_clk] vertices] 0] rise max]
set pin_key [lindex [dict keys $at_pin] 0]
if {[lindex $pin_key 0] ne "core_clk"} {
  utl::error FLW 934 "no late core_clk arrival at the clock pin"
}
set pin_late [sta::time_sta_ui [dict get $at_pin $pin_key]]
set late {}
foreach pin [sta::all_registers -clock_pins] {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  dict for {key seconds} $found {
    if {[lindex $key 0] eq "core_clk"} {
      lappend late [expr {[sta::time_sta_ui $seconds] - $pin_late}]
    }
  }
}
if {[llength $late] == 0} {
  utl::error FLW 932 "no late core_clk arrival at any register"
}
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set latest [tcl::mathfunc::max {*}$late]
set figures [open $views/tae_partition_$name.late w]
puts $figures [format "%.1f %.1f %d" $mean $latest [llength $late]]
close $figures
utl::info FLW 933 [format "late core_clk arrival from the pin: mean %.1f ps, latest %.1f ps, %d clock pins, driver %.1f ps (%s)" \
  $mean $latest [llength $late] $pin_late $name]
