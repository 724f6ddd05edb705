.. ============================================================================
.. top_12_divider_gate.rst : axi_clk from a clock gate, top to GDS
.. ============================================================================

======================================================
T12 The divider's clock gate and M7 straps at 2.7 um
======================================================

Run T12 builds the top at commit b928226, stage by stage on 12 threads, on
the partition of this machine's rebuild of run P17 (same views: 251.8 ps
mean and 274.4 ps latest late insertion; its sign-off passed again, 28
checks). Two changes come in together: axi_clk taken from a clock gate on
core_clk in place of the divider register's output and its mux, and the M7
straps at 2.7 um of run T11. The top went to GDS with all three ECO rounds.
Its sign-off, flat timing and the other own checks were not run in this
session, so nothing below is a sign-off figure.

Cause
-----

With the register and the mux, axi_clk's registers came 33.1 ps before
core_clk's at FF with the two balanced at SS (run B02), because the two x1
cells keep 0.47 of their SS delay at FF and the wire-loaded trunk about
0.65. The gate passes core_clk's own edges through one LVT cell, so less of
axi_clk's path shrinks like a cell.

Results
-------

The probe (make top-divider, one corner a session) estimates the offset as
flat timing takes it: the partitions' flops at the arrival at their pins
plus the views' mean insertion, beside the top's registers. Its figures are
shown in the following table.

=====================================  ===========  ===========
axi_clk mean offset (ps)               SS           FF
=====================================  ===========  ===========
Run B02, flat timing (register, mux)   +2.8         -33.1
T12 after the tree, placement estimate +14.4        -5.4
T12 detailed route, extraction         +0.3         -11.7
=====================================  ===========  ===========

One pad (20.6 ps at SS, 11.3 ps at FF) would have given +20.9 / -0.4, so
the first round's divider edit kept the six pads. The tree hook's own
figure for axi_clk, taken in its two-corner session, was 56 ps earlier
than a one-corner session gives at SS (488.4 against 544.0 ps), so the
hook's tap choice is not trusted and the edit after routing decides.

The build's stage figures are shown in the following table.

=======================================  =================================
Stage                                    Result
=======================================  =================================
Global route                             no overflow, M7 0.14%
Setup after the repair at global route   +22.15 ps (SS)
Detailed route                           714,881 um, 0 violations
First round, hold at FF                  -10.98 to +10.01 ps, 1,037 buffers
First round, setup at SS                 -13.88 to +14.70 ps
Second round, shift hold FF / SS         -39.79 / -32.54 to +10.00 / +10.29
Second round, func hold FF               -13.11 to +10.00 ps, 20 buffers
Second round, func setup SS              +25.84 ps, 166 buffers
Second round's route                     731,465 um, 0 violations
Third round, swaps                       5 (hold, shift mode, FF)
=======================================  =================================

The second round's shift sessions now read the Liberty copies in which
the clock gates' arcs carry no condition, so the registers behind every
clock gate, the AXI registers among them, were timed and repaired there
for the first time (215 hold buffers at FF).

Open
----

- The third round leaves two shift-mode endpoints below its hold target
  of 3 ps at FF: u_axi_registers/state[1] at -3.62 ps and
  u_axi_registers/write_strobe[1] at +2.95 ps. Sign-off may see them as
  misses.
- Not run: sign-off of the top, flat timing (the offset above is the
  probe's estimate), ir-total, the scan, BIST and four-state simulations,
  and the drop of the new grid.
- Review row D4: whether the output delay on axi_clk_out finds a path was
  not checked.
