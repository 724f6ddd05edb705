.. ============================================================================
.. top_07_eco.rst : ECO on the routed top, and the shift mode's constraints
.. ============================================================================

=====================================================
T07 ECO on the routed top of run T06
=====================================================

Run T07 starts from the routed, name-escaped database of run T06
(5_2_route_drt.odb, the same database that run T06 signed off before fill)
and runs the ECO stage after routing, which run T06 had to leave out. Nothing
before detailed routing was run again. The run is at commits 9291856 and
04f13fc on 12 threads; tries 5 and 6 ran the ECO script as committed with
this record.

Why the ECO's detailed route re-routed everything
-------------------------------------------------

In run T06 the ECO's incremental detailed route reached 576,841 violations at
30% of its first iteration, against 14,354 for the whole first iteration of
the full route. Four probes on the routed top of run T06 (eco_route_probe.tcl,
run by hand on 7 threads each) removed the wires of the same 156 signal nets
and routed again::

    Probe                                                   Violations at 10% of iteration 0
    wires removed, guides kept (mode 0)                     92
    guides of untouched nets cleared as well (mode 1)       143
    global_route -start/-end_incremental around it (mode 2) 92
    extract_parasitics in the session first (mode 3)        156,328

The router keeps the untouched nets as long as no extraction ran in its
session. The ECO extracted its own parasitics in the session in which it then
routed. Extraction now runs in a session of its own (eco_extract.tcl), which
writes the SPEF that the next ECO session reads.

Shift mode constraints
----------------------

The shift mode's SDC gave core_rst_n and axi_rst_n the data ports' 2 ns input
delay against scan_clk, on top of their 1 ns bound from the pin, which read
-1,640 ps of recovery at the divider's clear in run T06. The resets now have
no external delay, as in the functional mode. Sign-off's slack check on the
databases of run T06 with the corrected SDC (signoff run --only
parasitics,slack, at commit 9291856)::

    slack  max  recovery  0  0.844813  u_divider/u_divide_reg/RESETN  core_rst_n

Clock edits of the ECO
----------------------

The slow session first makes two edits to the divider's clock, cited to the
sign-off of run T06:

- The divider's pad buffer moves from the first trunk buffer's output to the
  core_clk pin's net (28 ps earlier at SS), since axi_clk's registers came
  19.5 ps after core_clk's on average against the budget of 15 ps.
- Three BUFx4 pad buffers go on the clock mux's test input. In the shift mode
  the mux passes core_clk to the AXI tree without the divider register, so
  the AXI registers were clocked 84 ps earlier than in the functional mode
  (AXI register clock pin at 0.361 ns in the shift mode against 0.429 to
  0.431 ns in the functional mode, early, SS), and hold missed by up to
  78.7 ps on AXI-to-core paths and by 30 ps at axi_clk_out.

Repair and routing
------------------

The slow session read the extraction of the routed top (setup -17.8 ps,
hold at SS -16.3 ps) and repaired::

    [INFO RSZ-0034] Found 112 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 90 nets.
    final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    1.315 |   -24055.5 |        0.0 |      0 | seed_ready
    [INFO RSZ-0046] Found 69 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 73 hold buffers.

The move of the divider's pad made the AXI-to-core hold at SS worse (-38.7 ps
before repair), which the 73 hold buffers took up.

The first three tries of the session's detailed route each stopped on
DRT-1231, a pin without an access point, each on a scan pin of a flop whose
net the repair had not touched::

    try 1: estimate\[2\].u_est_spine\/chain.stage_reg\[1\].data\[71\]$_DFF_P_/SE
    try 2: window\[0\].u_dbg_spine\/data_out\[3\]$_DFF_P_/SI
    try 3: u_axi_registers\/write_strobe\[0\]$_DFFE_PP_/SE

The router raises it where a worker takes up a net whose pin has no access
point inside the worker's box. The retry first lost its pin names, since make
expanded the '$' of a register's name (fixed: the pins pass through a file).
Two attempts to foresee such pins failed and were taken out: routing again
the nets of the cells that abut a changed cell (301 cells) did not cover the
pins of tries 2 and 3, and a pin_access pass before the route found no pin of
a routed net without an access point, and raised the violations of the first
iteration from about 2,300 to about 8,000 (try 4, stopped). Try 5, with the
three pins routed again and neither attempt, stopped on a fourth pin::

    try 5: estimate\[7\].u_est_spine\/chain.stage_reg\[0\].data\[64\]$_DFF_P_/SE

Each try takes 20 to 45 minutes before it stops, and each names a new pin.
Try 6, with the four pins, reached 1,738 violations after its first
iteration and was stopped in its second, to leave the session time to land;
it decides nothing in this record.

Flat timing of the databases of run T06 with the corrected shift SDC (make
flat-timing at commit 04f13fc) repeats run T06's figures except the shift
mode's setup::

    shift_slow_setup_wns_ps                        844.81        0 PASS
    shift_slow_hold_wns_ps                         -78.66        0 FAIL
    func_slow_setup_wns_ps                         -33.54        0 FAIL
    func_slow_axi_clk_mean_offset_ps                19.53       15 FAIL

Outcome
-------

The ECO's repair works in its session and its routing now stays
incremental, but its detailed route does not finish, so the stage stays out
of the build (TOP_ROUTE_ECO = 0) and no routed database of this run reached
fill, GDS or sign-off. The top's sign-off figures stay those of run T06,
except for the shift mode's recovery, which was a constraint error. What is
open is the cause of DRT-1231 on untouched nets. The probes were stopped at
10% of their first iteration, so they do not show whether a route without
new cells meets it too; whether the repair's new cells or the clock edits
trigger it was not isolated.
