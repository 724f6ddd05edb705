.. ============================================================================
.. top_09_eco_round2.rst : second ECO round on the routed top of run T08
.. ============================================================================

=====================================================
T09 Second ECO round on the routed top of run T08
=====================================================

Run T09 starts from the routed top of run T08 (5_2_route_eco.odb) and runs
the second ECO round of commit bfe2220 (TOP_ROUTE_ECO = 2): an extraction of
that route in a session of its own, four repair sessions without routing,
and the route stage, which routes every net again on the kept guides. The
sessions and the route ran on 12 threads, by hand, with the commands of the
make rules of that commit; fill, GDS and sign-off followed at that commit.
The partition is that of run P17.

Sessions
--------

Each session reads the extraction of run T08's route, less the nets that an
earlier session of the round changed. The shift-mode sessions read the
shift mode's SDC, which places its port delays at scan_clk's mean arrival;
a first try of the first session read it before the tree counted as built
(input delays at the ideal edge, -289.7 ps of hold at FF) and was stopped,
and a second read the reference register on unannotated timing (-13.3 ps on
axi_clk_out's output hold, with four pad buffers) and was not kept. The
sessions of the run, as committed::

    shift, FF   5 pad buffers on the mux's test input
                before -26.02 ps hold; 26 endpoints, 56 hold buffers; after +10.06 ps
    shift, SS   before +11.17 ps hold; no repair
    func, FF    before -8.95 ps hold; 277 endpoints, 343 hold buffers; after +10.00 ps
    func, SS    setup +13.26 ps; 174 buffers in 211 nets (slew margins), 1 resize;
                hold +11.17 ps; 0 slew misses

The fast func session read -8.95 ps before its repair, the figure that
sign-off gave run T08, so this round's sessions time the AXI clock's paths as
sign-off does.

Route
-----

The route stage removed the wires of 33,372 nets and reached 0 violations in
88 minutes on 12 threads (with CI running beside it; 64 minutes in run T08),
with 738,850 um of wire.

Sign-off
--------

signoff run --only parasitics,slack,electrical at commit bfe2220::

    FAIL  electrical   13 of 14 items passed, 250 s
            fail pending/*: nothing fails under the pending row hoist_tae:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 252 s
    OPEN  slack        35 of 36 items passed, 253 s
            fail hold/shift/FF: -0.00097 ns (at least 0), s_axi_awvalid to u_axi_registers/state[6]$_DFF_P_/D; 1 of 16714 endpoints miss
    figures: period_ns=1 setup_slack_ns=0.008222 hold_slack_ns=-0.00097

Every slew is within its limit, so the electrical row was removed. Setup is
+8.2 ps, and every hold item passes but one: an AXI input at FF in the shift
mode, by 1.0 ps, on a path that the shift-mode session at FF had read at
+10.06 ps or more. Why the two differ by 11 ps on that path was not traced.
A full sign-off of this run, started before the row was removed, was
stopped; its restart was refused, since the stopped run still held its
folder, and a full run no longer fitted the session. Sign-off's other
checks except drc ran with --only on this run (below). drc, which takes 45
minutes on the top, was not run on run T09, so no SIGNOFF verdict of the
whole sign-off stands for it; run T08's full sign-off passed drc.

Flat timing
-----------

make flat-timing at commit bfe2220 on the databases of this run::

    func_slow_setup_wns_ps                          -3.16        0 FAIL
    func_slow_hold_wns_ps                            9.70        0 PASS
    func_slow_core_clk_insertion_ps                565.22      600 PASS
    func_slow_core_clk_skew_ps                      80.84      100 PASS
    func_slow_axi_clk_insertion_ps                 539.88      715 PASS
    func_slow_axi_clk_skew_ps                       36.57      100 PASS
    func_slow_axi_clk_mean_offset_ps                 2.76       15 PASS
    func_fast_hold_wns_ps                            8.52        0 PASS
    func_fast_axi_clk_mean_offset_ps                33.09       15 FAIL
    shift_slow_setup_wns_ps                        865.76        0 PASS
    shift_slow_hold_wns_ps                          11.17        0 PASS
    shift_fast_hold_wns_ps                           3.66        0 PASS

Every hold figure of both modes is met in flat timing. Two misses remain:
setup on the copied clock gate's enable from pil_valid[2] (-3.2 ps, where
sign-off reads +8.2 ps), and axi_clk's mean arrival at FF, 33.1 ps before
core_clk's against the budget of 15 ps (2.8 ps after at SS). The second
round's hold buffers took the early AXI clock's cost at FF; the offset
itself is unchanged by the round and its cause at FF was not traced.

Sign-off's other checks on this run (signoff run --only clocks, ir, lvs,
routing, power, corners, constrained, sdc, exceptions, placement, grid,
macros at commit be312d9) all passed::

    PASS  power        3 of 3 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 757 s
    PASS  clocks       13 of 13 items passed, 819 s
    PASS  routing      6 of 6 items passed, 887 s
    PASS  ir           2 of 2 items passed, 974 s
    SIGNOFF PARTIAL hoist_tae (not signed off): 12 passed; not run: ... drc, parasitics, slack, electrical ...

The top's own drop is 1.62% at the virus power and its power 324.3 mW, as in
run T08.

Own checks
----------

On this run: memory BIST passed all 24 SRAMs in 3,142 cycles on the final
netlists of both levels, the four-state run found no unknown control output,
SLVT is 0.38% of 396,558 logic cells and every channel is 10.008 um. make
ir-total was started with a limit of 5 minutes and did not end within it, and
the shift simulation through the 40 chains had not ended when the session
closed; neither has a figure for this run (both passed on run T08).
