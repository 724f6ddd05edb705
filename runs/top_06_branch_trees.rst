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
afresh, and its global_route -start_incremental holds no global routes of
the untouched nets, which is the likely cause. The stage is now left out of
the build (TOP_ROUTE_ECO = 0), and the top went to fill and GDS as detailed
routing left it. The fast session, which would have repaired the FF hold
misses left after global routing, never ran.

SIGNOFF_AND_CHECKS
