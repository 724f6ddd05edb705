.. ============================================================================
.. part_18_profile_straps.rst : partition with the profile SRAM straps
.. ============================================================================

===========================================
P18 Partition with the profile SRAM straps
===========================================

The profile SRAM was the partition's only hot spot by the threshold: its
lumped node dropped 2.25 mV on VSS and 2.18 mV on VDD at the virus power in
run B03, 0.401% and 0.389% at 1.25 times against 0.375%. It draws 5.8 mW
(2.8 mW from its Liberty and the specification's 3 mW estimate) over 55 M4
rails, where each pilot-grid SRAM draws 7.8 mW over 110, and its own M5
straps were 2.7 um apart.

Before a build, the change was estimated on run B03's routed partition:
sign-off's IR set-up (its loads, resistances and feed points, read from its
scripts with flow/common/ir_total.py) repeated 2.247 and 2.181 mV, and with
six more M5 straps per rail over the SRAM, half a pitch from the first, and
their vias onto the M4 rails and the M6 straps, it gave 1.656 and 1.634 mV.

The partition was then built from synthesis with the second strap set
(flow/tae_partition/pdn.tcl, grid profile) in build/p18, with make
part-final and make part-abstract on 8 threads, while other runs shared the
machine (46 minutes). The floorplan holds 12 M5 straps per rail over the
SRAM at 1.35 um, 668 vias onto its rails and 104 onto the M6 straps.
Detailed routing ended with 0 violations. Its sign-off without the
function checks, which do not read the layout::

    signoff run build/p18/tae_partition.toml --only logic,layout,decks,timing
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
        0.23657 % (at most 0.4), 1.66 mV at u_profile/u_ram (64.25, 106.224)
        0.23343 % (at most 0.4), 1.63 mV at u_profile/u_ram (64.25, 106.608)
    figures: ... wire_length_um=1.6997e+05 power_mw=39.78 period_ns=1 setup_slack_ns=0.002458 hold_slack_ns=0.016296 ...
    SIGNOFF PARTIAL tae_partition (not signed off): 21 passed; not applicable: frozen, antenna

The configuration build/p18/tae_partition.toml is signoff/tae_partition.toml
with its paths moved to build/p18. The results are compared in the
following table.

==============================================  ================  ================
Figure                                          B03               P18
==============================================  ================  ================
u_profile/u_ram, VSS / VDD, virus power         2.25 / 2.18 mV    1.66 / 1.63 mV
Worst standard cell, VSS / VDD                  1.51 / 1.22 mV    1.51 / 1.22 mV
Setup SS / hold FF                              +0.23 / +15.8 ps  +2.46 / +16.3 ps
Wire length, router violations                  170,006 um, 0     169,968 um, 0
Views: late insertion at SS, mean / latest      251.8 / 274.4 ps  252.0 / 274.8 ps
==============================================  ================  ================

With run B03's top, ir-total gives 1.888% VDD and 1.868% VSS for the lumped
total and 1.451% and 1.511% for the spread one (from 1.986, 1.973, 1.548 and
1.616%). make hot-spots on the same pair finds no node above the threshold
and the clock buffers' peaks of section 6.3 of the specification unchanged.

Not done: the function checks (bench, coverage, mutants, gatesim) were not
run on this build, since its RTL is release 1.1's, and the top has not been
built on these views. The setup margin rose by chance, not by design: the
paths at the limit are the input ports' (section 6.3 and run P19).
