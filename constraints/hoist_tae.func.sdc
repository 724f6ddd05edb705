# ==============================================================================
# hoist_tae.func.sdc : functional mode constraints of the top level
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]

# The divided clock is core_clk passed by the divider's clock gate on every
# second rising edge: it rises with core_clk's first edge, falls with its
# second and rises again with its fifth (2 ns period, high for 0.5 ns).
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_divider/u_divide_gate/GCLK]

# Forwarded clock at the north pins, the reference of the AXI port timing
create_generated_clock -name axi_clk_out -source [get_pins u_divider/u_divide_gate/GCLK] \
  -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode puts the AXI domain on the divided clock
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low whenever the chains are not shifting. The top's own flow
# sets TOP_SCAN_FREE and leaves it free, so that hold repair also sees the
# shift paths. Every other reader of this file, sign-off included, holds it.
if {![info exists ::env(TOP_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# West interface: pilots and seeds (core_clk)
# ------------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

set pilot_in  [get_ports {pil_valid[*] pil_last[*] pil_data[*]}]
set pilot_out [get_ports {pil_ready[*]}]
set_input_delay  {*}$outside -max 350 $pilot_in
set_input_delay  {*}$outside -min 0   $pilot_in
set_output_delay {*}$outside -max 350 $pilot_out
set_output_delay {*}$outside -min 0   $pilot_out

set seed_in  [get_ports {seed_valid seed_last seed_data[*]}]
set seed_out [get_ports seed_ready]
set_input_delay  {*}$outside -max 550 $seed_in
set_input_delay  {*}$outside -min 0   $seed_in
set_output_delay {*}$outside -max 550 $seed_out
set_output_delay {*}$outside -min 0   $seed_out

# ------------------------------------------------------------------------------
# East interface: estimates and timing results (core_clk)
# ------------------------------------------------------------------------------

set result_out [get_ports {est_valid est_last est_data[*] tim_valid tim_data[*]}]
set_output_delay {*}$outside -max 400 $result_out
set_output_delay {*}$outside -min 0   $result_out

# ------------------------------------------------------------------------------
# Test interface (core_clk)
# ------------------------------------------------------------------------------

# The chains are idle in this mode, and the chip holds these pins static.
# They get a budget of 200 ps so that no input or endpoint is left
# unconstrained; the partitions' timing views cannot see that scan_en
# deselects the chain inputs, so the paths across the spine are timed in full.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 200 $scan_in_ports
set_input_delay  {*}$outside -min 0   $scan_in_ports
set_output_delay {*}$outside -max 200 $scan_out_ports
set_output_delay {*}$outside -min 0   $scan_out_ports

# Left free in the flow, scan_en switches only between shifts, which run on
# the 10 ns scan clock, and its buffer tree to about 7,800 pins is long. The
# cycles count on each capturing clock, so that the hold check stays at the
# launching edge on the divided clock too.
if {[info exists ::env(TOP_SCAN_FREE)]} {
  set scan_en_port [get_ports scan_en]
  set_input_delay  {*}$outside -max 200 $scan_en_port
  set_input_delay  {*}$outside -min 0   $scan_en_port
  set_multicycle_path -setup -end 10 -from $scan_en_port -to [get_clocks core_clk]
  set_multicycle_path -hold  -end 9  -from $scan_en_port -to [get_clocks core_clk]
  set_multicycle_path -setup -end 5  -from $scan_en_port -to [get_clocks axi_clk]
  set_multicycle_path -hold  -end 4  -from $scan_en_port -to [get_clocks axi_clk]
}

# ------------------------------------------------------------------------------
# North interface: AXI4-Lite slave (axi_clk_out)
# ------------------------------------------------------------------------------

set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay  -clock axi_clk_out -max 1000 $axi_in
set_input_delay  -clock axi_clk_out -min 0    $axi_in
set_output_delay -clock axi_clk_out -max 1000 $axi_out
set_output_delay -clock axi_clk_out -min 0    $axi_out

# The forwarded clock comes through the divider's clock gate, so its pin is
# timed as data against core_clk, which bounds the clock's insertion delay.
set_output_delay {*}$outside -max 500 [get_ports axi_clk_out]
set_output_delay {*}$outside -min 0   [get_ports axi_clk_out]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk  0 [get_ports axi_rst_n]

set reset_ports [get_ports {core_rst_n axi_rst_n}]

# Both resets assert asynchronously and are released through synchronizers,
# so their paths are bounded to one core period from the pin
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# and have no hold requirement against any clock.
set_false_path -hold -from $reset_ports
