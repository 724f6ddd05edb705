# ==============================================================================
# hoist_tae.shift.sdc : scan shift mode constraints of the top level
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode holds the divider's clock gate open, so the AXI domain runs on
# core_clk itself
set_case_analysis 1 [get_ports test_mode]
# and scan_en selects the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Every port against scan_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]

set reset_ports [get_ports {core_rst_n axi_rst_n}]
set data_in {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {core_rst_n axi_rst_n}} {
    lappend data_in $port
  }
}
set_input_delay  {*}$outside -max 2000 $data_in
set_input_delay  {*}$outside -min 0    $data_in
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are held released while the chains shift. They assert
# asynchronously and are released through synchronizers outside the chains,
# so their paths are bounded, as in the functional mode, to 1 ns from the pin,
# with no external delay, since no scan_clk edge launches them. (With the data
# ports' 2 ns budget they read 1.64 ns over in run T06.)
set_input_delay -clock scan_clk 0 $reset_ports
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# and have no hold or removal requirement against scan_clk.
set_false_path -hold -from $reset_ports
