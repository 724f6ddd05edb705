.. ============================================================================
.. part_17_signoff_build.rst : partition of the sign-off build
.. ============================================================================

===========================================
P17 Partition of the sign-off build
===========================================

The partition was built from an empty build folder at commit 4dd22f6 on a
new machine, as the first half of the sign-off build (make part-final and
make part-abstract on 8 threads, 85 minutes on this machine, of which 40 in
detailed routing). It repeated run P16 to the last digit: the views give the
same late insertion (mean 251.8 ps, latest 274.4 ps at SS), and its sign-off
with --record at commit fb94a7d gave the same figures::

    figures: ... power_mw=39.783 period_ns=1 setup_slack_ns=0.000225 hold_slack_ns=0.015822 ...
    SIGNOFF PASS tae_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. A run
without --record at commit 6e33a77 passed it too (29 passed). The sign-off
ran beside the top's detailed routing, which it slowed.

The virus workload's activity (make toggle-rates on that run) is shown in the
following table, in transitions per core_clk cycle.

=========================  ========  =================
Cell outputs               Count     Toggles per cycle
=========================  ========  =================
Lanes                      26,126    0.351
Lanes' flops               1,760     0.331
Every flop                 3,863     0.166
Every cell                 45,186    0.252
=========================  ========  =================

The static IR maps of both rails (make ir-maps) put the worst drop on the
profile SRAM, 2.18 mV on VDD and 2.25 mV on VSS, where sign-off holds each
SRAM as one node with the estimated power. The lanes stay under about
1 mV, so no hot spot beside the pilot-grid SRAMs shows at this level.
