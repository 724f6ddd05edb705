.. ============================================================================
.. top_06_branch_trees.rst : top on branch trees, one-corner repair, ECO
.. ============================================================================

=====================================================
T06 Top on branch trees, one-corner repair and ECO
=====================================================

The top's registers hang on local trees fed from the trunk's column points
and the spine centre, its repairs after the tree and after global routing
run with one corner loaded a session, and what is left after detailed
routing is repaired on extracted parasitics by a scripted ECO stage. The
run was first started as layout variant t06 and stopped by a machine
replacement in the ECO's incremental routing. It was then run again from an
empty build folder on the new machine, in the order that make signoff
takes: make part-final and make part-abstract at commit 4dd22f6 (run P17),
then make top-final from commit 6e33a77 on 12 threads. The stages up to
global routing repeated the first try to the last buffer.

Clock tree
----------

The trunk hook builds ten core_clk roots (registers and clock gates of four
columns and the centre) and 135 gated branches, and pads each branch until
its mean late arrival at SS matches the partitions' flops at its column::

    Column 0: partition pins at 284.7 ps, partitions' flops at 536.5 ps (late, slow)
    Column 2: partition pins at 279.3 ps, partitions' flops at 531.1 ps (late, slow)
    Balance round 8: targets 547.8 544.4 543.2 541.9 546.6 ps, worst settled branch off by 20.0 ps, 14 changes
    Divider pad of  1: axi_clk registers 7.4 ps before core_clk's
    Mean arrival at the slow corner: core_clk 498.6 ps, axi_clk 488.1 ps

Ten gated branches stay 15 to 21.4 ps from their target, and the loop ends
after eight rounds with two pads alternating, within the +-25 ps budget.
The latest partition sink lies at 284.7 + 274.4 = 559.1 ps from the block
pin on this estimate.

Repair
------

Each repair session loads one corner, so that no divided or forwarded
clock's latency mixes corners. The counts are shown in the following table.

=============================  ======  ==============  ================  ===========
Session                        Corner  Hold buffers    Setup after (ps)  Hold after
=============================  ======  ==============  ================  ===========
Tree, setup and slew           SS      473             +21.7             +5.1 (SS)
Tree, hold                     FF      1,312           --                met (FF)
Global route, setup and hold   SS      51              --                --
Global route, hold             FF      804             +153.4 (FF)       -14.1 (FF)
=============================  ======  ==============  ================  ===========

The top then had 31,169 cells, against 40,840 in run T05, because hold on
the shift paths between branches no longer needs thousands of buffers. The
fast session after global routing reached +5.0 ps in its repair and -14.1 ps
after legalisation and the new global route, which the ECO takes up.

Routing and ECO
---------------

Global routing had no overflow (M2 33%, M4 36%, M6 34% of their
resources). Detailed routing reached 0 violations in 86 minutes on 12
threads, beside the partition's sign-off, with 723,151 um of wire.

The ECO stage's slow session read its own extraction of the routed top and
found the misses that sign-off finds::

    Before repair (setup, slow)
    worst slack max -20.93
    worst slack min -26.95
    final |       0 |       5 |        0 |      0 |     0 |    +0.0% |    6.529 |   -24049.9 |        0.0 |      0 | est_last
    [INFO RSZ-0032] Inserted 32 hold buffers.
    [INFO FLW-0963] 202 nets changed, wires of 163 removed

Its repair brought setup to +6.5 ps with five resized cells, and hold at SS
to met with 32 buffers. The incremental detailed route that followed did
not stay incremental::

    Completing 10% with 156979 violations.
    Completing 20% with 482430 violations.
    Completing 30% with 576841 violations.

The whole first route had 14,354 violations after its first iteration, so
the session was stopped, as the same step had ended in run T05 with 1.48
million violations and a crash. The session loads the routed database
afresh and routes globally in incremental mode before the repair. Why the
detailed router then treats untouched nets as new was not found in this
run. The stage is now left out of
the build (TOP_ROUTE_ECO = 0), and the top went to fill and GDS as detailed
routing left it. The fast session, which would have repaired the FF hold
misses left after global routing, never ran.

Sign-off
--------

The first sign-off failed its parasitics check on 228 clock nets of the
gated branches. The tree hook names each pad buffer after its clock gate,
with the gate's brackets bare (estimate[2].u_est_spine_chain.stage_reg[3].
u_gate_u_icg_pad_1), so the netlist and SPEF readers take them for bus bits
and leave the pad nets unannotated. A stage after detailed routing now
escapes those 212 names (make rule of 5_2_route, commit 842d349), fill and
GDS were made again, and the second sign-off (commit 842d349, checks from
commit 4ab269d) passed parasitics. The names are escaped after routing
rather than in the tree hook, so that a build from the committed files
repeats this one::

    PASS  parasitics   3 of 3 items passed, 150 s
    OPEN  slack        22 of 36 items passed, 156 s
            fail setup/func/SS: -0.023607 ns (at least 0), pil_valid[2] to pilot[2].u_credit/u_beat_gate/u_icg_2/ENA; 1 of 16714 endpoints miss
            fail hold/func/SS: -0.014425 ns (at least 0), u_refine/remainder[30]$_DFFE_PP_/QN to u_request_spine/data_out[15]$_SDFF_PN0_/SI; 18 of 16714 endpoints miss
            fail hold/func/FF: -0.012627 ns (at least 0), u_axi_registers/bist_request$_SDFF_PN0_/QN to u_bist/request_seen$_SDFF_PN0_/D; 111 of 16714 endpoints miss
            fail recovery/shift/SS: -1.6397 ns (at least 0), core_rst_n to u_divider/u_divide_reg/RESETN; 5 of 5 endpoints miss
            fail hold/shift/SS: -0.078663 ns (at least 0), u_axi_registers/window_request$_SDFF_PN0_/QN to u_window/request_seen$_SDFF_PN0_/D; 169 of 16714 endpoints miss
            fail output_hold/shift/SS: -0.03001 ns (at least 0), core_clk to axi_clk_out; 1 of 892 endpoints miss
    OPEN  electrical   7 of 13 items passed, 152 s
            fail slew/func/SS: 119 pins over; worst _21145_/Y 0.4559 ns (at most 0.32), place7579/Y 0.4507 ns (at most 0.32)
    FAIL  clocks       13 of 14 items passed, 766 s
            fail pending/*: nothing fails under the pending row hoist_tae:clocks: remove the row
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  lvs          7 of 7 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 3241 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row hoist_tae:record: remove the row
    figures: ... power_mw=324.24 period_ns=1 setup_slack_ns=-1.6397 hold_slack_ns=-0.078663 timed_endpoints=35221 ...
    SIGNOFF FAIL hoist_tae (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The branch trees met every clock item of sign-off, port skew and clock slew
at TT included, so the clocks check failed only on its stale pending row.
What is left is the repair that the ECO would have routed: one setup path
into a copied clock gate's enable (the copy takes its enable over the spine
from the original gate's driver), hold misses of up to 14.4 ps in the func
mode, and slews on long spine nets. The shift mode adds a recovery miss of
1.64 ns from core_rst_n to the divider's asynchronous clear and hold misses
of up to 78.7 ps on paths from the AXI registers into the core, whose
clocks in that mode come through the clock mux rather than the divider.

Flat timing of both netlists with their parasitics (make flat-timing) gave
the following at commit 4ab269d, against run T05.

=====================================  ========  ==========  ==========
Figure (SS unless named)               Limit     T05         T06
=====================================  ========  ==========  ==========
core_clk insertion, latest sink        600 ps    686.6 ps    541.4 ps
core_clk skew                          100 ps    340.8 ps    90.0 ps
axi_clk insertion, latest sink         715 ps    708.2 ps    531.3 ps
axi_clk skew                           100 ps    30.4 ps     37.7 ps
axi_clk mean after core_clk's          15 ps     --          19.5 ps
Setup, func                            0         -14.4 ps    -33.5 ps
Hold, func, SS / FF                    0         -- / -89.1  -16.0 / -12.6 ps
Setup, shift                           0         --          -1,655.6 ps
Hold, shift, SS / FF                   0         -15.2 / --  -78.7 / -52.0 ps
=====================================  ========  ==========  ==========

The routed latest sink (541.4 ps) lies 17.7 ps before the placed estimate
of 559.1 ps, and the mean offset of axi_clk (19.5 ps late at SS, 19.8 ps at
FF) misses its 15 ps against 7.4 ps early on the estimate. Setup in flat
timing is 9.9 ps worse than sign-off's on the same copied gate enable. The
flat figures' divider exclusion was seen to fail once: with a synchronizer
named as the clock source instead of u_divider/u_divide_reg, the divider
counts as a core_clk sink and the skew fails::

    func_slow_core_clk_skew_ps                     446.17      100 FAIL

The rows hoist_tae:clocks and hoist_tae:record were removed after the run,
as sign-off asked, since this run wrote the record.

Own checks
----------

The other checks ran at commit 4ab269d on the same databases. The shift
simulation passed all 40 chains, memory BIST of all 24 SRAMs passed on the
final netlists of both levels in 3,142 cycles, the four-state run found no
unknown control output, SLVT is 0.37% of 393,553 logic cells and every
channel is 10.008 um.

The drop of both levels (make ir-total) was taken for the first time at each
partition's strap connections. The own analysis repeated the top's sign-off
map to 0.0000 mV on all 133,363 nodes of both rails, and then spread each
partition's power over its 552 to 576 strap vias, evenly and as the
partition's own run drew it from its feed points::

    VDD   u_part0     576   8.438   6.483    7.655  2.181   9.836  12.295    1.756    3.00  PASS    (3.9, 307.1)
    VSS   u_part7     576   8.751   6.444    8.183  2.247  10.430  13.037    1.863    3.00  PASS    (543.1, 4.9)
    ir-total 1.863 3.000 PASS

The worst connection lies at the die's corners, farthest from the bumps.
Spread over its straps, a partition draws its current nearer the bumps than
at sign-off's single node, so the strap figures (at most 8.2 mV) lie below
the node figures (up to 11.3 mV), and the total fell from 2.43% in run T05.
No hot spot was cleared in this run, since every drop is within its share.

Hand-off
--------

make handoff then built the views of both levels from these databases at
commit 87248a9, the top's for the first time: 13 files each, GDS, LEF,
Liberty and SPEF of the three corners, netlist, both modes' SDC and the
routed database. Every loaded driver was annotated (622 drivers of the top
and 335 of the partition have no load and no parasitics). The three SPEF
files of a level are identical, as the kit has one set of extraction rules.
