.. ============================================================================
.. top_02_placement.rst : top placement with the registered seed port
.. ============================================================================

===============================================
T02 Top placement with the registered seed port
===============================================

Commit 37dc836 placed on the floorplan of commit 5e4c618 with the partition's
placed abstract (128.52 um square). The die is 548.32 x 311.58 um (1.76:1),
with 10.01 um channels and a 50.22 um spine. The project's floorplan check
passes every item but the scan chains, which are not stitched yet.

Timing at the slow corner with ideal clocks, 5% OCV and 30 ps of setup
uncertainty::

    setup slow core_clk     WNS     +31.6 ps  TNS 0
    setup slow axi_clk      WNS    +446.4 ps
    setup slow axi_clk_out  WNS    +583.9 ps
    hold  fast core_clk     WNS      -6.6 ps  TNS -579.8 ps   148 endpoints

The worst paths are the registered seed_ready output (+31.6 ps), the reset
synchronizer's gating of est_valid, est_last and tim_valid at the east pins
(+72.6 to +88.0 ps) and the estimate pipeline's wires across the die (+98.5
ps and more). Hold is not repaired before the clock tree, so the fast-corner
misses are expected here.

Spine
-----

The spine-centre cut was counted on the placed database::

    M4 and M6 free tracks  1775, crossing nets  1215 (1020 longer than 26 um)

That is 1.46 free tracks for each crossing net, against the plan's count of
about 960 nets. A trial global route before the clock tree had no overflow
(M2 34%, M4 32%, M6 29% used).

Grid
----

The top grid alone, with each partition drawing an estimated 21 mW (13 mW of
SRAM and 8 mW of logic) at 0.70 V and fed from the 66 bumps, drops as shown
in the following table. The figure is the flow's own analysis with its
layer resistances, an estimate.

=====  ========  ============  ========
Net    Drop      Of supply     Budget
=====  ========  ============  ========
VDD    8.42 mV   1.20%         2.0%
VSS    8.48 mV   1.21%         2.0%
=====  ========  ============  ========

With the earlier 130.68 um partition the drop was 5.9 and 4.4 mV, so the
figure moves with how the bumps line up with the partitions' straps. The
bump pads are not drawn, because M9 allows at most 2 um width: each bump is
modelled as feed points on the straps under its 16 um pad.

.. image:: ../doc/images/hoist_tae_place.png
   :width: 480
   :alt: placed hoist_tae, run T02
