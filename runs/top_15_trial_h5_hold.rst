.. ============================================================================
.. top_15_trial_h5_hold.rst : top trial of the changes after release 1.1
.. ============================================================================

==================================================
T15 Top trial of the changes after release 1.1
==================================================

Run T15 built the top from synthesis to GDS with all three ECO rounds at
commit 34f80cc's flow and RTL (make top-final on 12 threads in build/t15,
3 hours 20 minutes). It took release 1.1's partition (run B03's views,
netlist and GDS), so it judges the top's changes alone: the RTL of review
row H5, the pad names escaped by the tree, and the FF hold margins of
15 ps (second round) and 5 ps (third round's swaps). The partition of run
P18 was not yet built when it started. Its sign-off used
signoff/hoist_tae.toml with its paths moved to build/t15 and B03's
partition.

The tree placed the new clock gate of the pin's data register
(u_tim_data_gate) in two branches at 544.1 and 542.4 ps against their
targets, and the check after detailed routing found no bare bracket in any
instance name. The second round's FF sessions repaired hold to 15.00 ps
(174 buffers in the shift mode and 35 in the functional mode, against 119
and 27 in run T14).

The sign-off (--only gatesim,logic,layout,decks,timing) failed one item::

    FAIL  slack        35 of 36 items passed
        fail hold/shift/FF: -0.014065 ns (at least 0), s_axi_awaddr[13] to u_axi_registers/write_word[11]$_DFFE_PP_/D; 10 of 16787 endpoints miss, by 0.04917 ns in all

Every check that ran before it was stopped passed (placement, size,
structure, crossings, equiv, grid, parasitics, electrical, corners, macros,
gatesim 24 of 24, power, exceptions, clocks, constrained, sdc). The ir,
drc, lvs and routing checks were not run.

The failing paths run from the AXI write ports, whose shift-mode budget
counts from core_clk's mean register arrival, to write_word registers near
the north edge. Their capture clock arrives through clkbuf_leaf_1 of
axi_clk's tree, 94 um from its driver, 66 ps after it at FF (B03's AXI
leaves: 48 to 50 ps). The third round could not mend them, having no cell
on those paths to swap (-16.0 ps before its swaps). The third round had
also set the divider pads to R,L,L,SL for a worst offset of 5.2 ps instead
of 5.7 ps. A probe ran the third round again with
TOP_DIVIDER_OFFSET_PS=10, which keeps pads whose offsets lie within 10 ps
(here +2.0 ps at SS and -5.7 ps at FF with four L pads): the miss fell to
-12.1 ps on 5 endpoints, so the pads' swap cost about 2 ps and is not the
cause. Why the second round's repair to +15 ps on these endpoints did not
survive its route was not found in this session.

A probe of the final database at FF in the shift mode read the same data
path with the extraction and with placement estimates
(flow/hoist_tae/port_hold_probe.tcl, with PROBE_SETTINGS the sign-off's
timing/shift/FF/sta.tcl, PROBE_PORT s_axi_awaddr[13], and PROBE_SPEF its
FF.spef or empty): 70.0 ps from the port to D in both. With the extraction the
port's budget starts at 257.9 ps and the capture clock arrives 67.8 ps
later (-12.1 ps), with estimates they stand 97.4 ps apart (-41.5 ps). The
data path is therefore not what changed. The likely cause is that the
second round's shift-mode session starts the ports' budgets from a
different reference than sign-off, and that is the first thing to compare.

Cause of the shift-mode miss
----------------------------

Found after the run, by reading the second round's inputs again. The probe
script took another database (PROBE_ODB) and the order in which the ECO
session reads the SDC and the parasitics (PROBE_ORDER=eco: SDC, extraction,
SDC again). On the first round's route and its extraction, which the second
round's shift-mode FF session read, the path from s_axi_awaddr[13] to
write_word[11] stood at -32.3 ps in both orders, with the port budget at
estimate[6].u_est_spine/data_out[21] (257.6 ps). Sign-off's reference on the
final database is u_sequencer/occ_cinit1_s0[1] at 257.9 ps. The reference
is therefore not the cause (0.3 ps).

The capture clock is the cause. Its stage through clkbuf_leaf_1 of
axi_clk's tree took 40.6 ps on the first round's route and 66.2 ps on the
final one. The net that feeds that leaf, clknet_1_1_0_axi_clk_registers,
kept its cells' places and its wire (34.5 um on M4, 142.1 um on M5), but its
capacitance rose from 22.75 to 34.92 fF in the second round's extraction.
Of that, 10.7 fF couples to net6821 and 8.8 fF to net9373, two signal nets
that the second round's route, which routes every net again, laid beside it
on M5. flow/common/clock_net_caps.py compares the clock nets of two
extractions: of 1,172, this was the only one to change by more than
1.45 fF (the others changed by -1.45 to +0.95 fF), and in run B03 the same
net stayed between 19.9 and 20.7 fF through all three routes. The second
round's repair to +15 ps was therefore undone by about 25 ps of capture
clock after it. Only the tree's root nets had a non-default rule; the rest
of the tree routed at minimum spacing.

The fix, in flow/hoist_tae/pre_global_route.tcl, gives every clock net the
root's rule of double spacing before global routing (1,104 nets, about 3%
of the top's wire), so that no route can lay a signal wire at minimum
spacing beside a clock wire. It is judged by run T16.

The results are shown in the following table. Sign-off figures of the probe
are --only timing. Flat timing reads the top flat with B03's partitions.

===================================  ==============  ==============  ==============
Figure                               B03             T15             T15, probe
===================================  ==============  ==============  ==============
Sign-off setup, SS                   +30.0 ps        --              +38.1 ps
Sign-off hold, FF, func / shift      +0.7 / +0.7     --              +11.5 / -12.1
Sign-off hold, SS, func / shift      +13.2 / +13.2   --              +11.5 / +11.5
Flat setup, SS                       +22.4 ps        +34.3 ps        +33.8 ps
Flat hold, FF, func / shift          +1.1 / +0.4     +11.4 / -6.4    +11.4 / -3.3
core_clk insertion / skew, SS        536.7 / 79.7    533.7 / 78.2    533.7 / 78.2
axi_clk insertion / skew, SS         519.1 / 42.4    521.3 / 39.1    516.1 / 39.1
axi_clk mean offset, SS / FF         +1.7 / -10.3    +5.2 / +5.0     +0.1 / +7.4
===================================  ==============  ==============  ==============

The higher hold margins did what they were for: FF hold in the functional
mode went from 0.7 to 11.5 ps in sign-off and from 1.1 to 11.4 ps flat,
and setup did not suffer. The shift mode's FF hold into the AXI registers
is a new miss of this trial, so the top was not ready for a release build.
Its cause is given above.
