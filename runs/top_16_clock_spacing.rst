.. ============================================================================
.. top_16_clock_spacing.rst : top trial of clock nets at double spacing
.. ============================================================================

==================================================
T16 Top trial of clock nets at double spacing
==================================================

Run T16 built the top from synthesis to GDS with all three ECO rounds on run
P18's partition (its views, netlist and GDS), in build/t16 on 12 threads.
It judges the fix for run T15's shift-mode FF hold miss (the second ECO
round's route laid signal wires beside a net of axi_clk's tree), and is the
first top built on P18's views. Synthesis, placement and the tree ran at
commit 73771a6's flow; global routing onwards at commit bef5c77's
(pre_global_route.tcl), and the ECO rounds at commit 84a4348's
(eco_route.tcl). The flow of commit 84a4348 builds the same databases from
the start, since the two later commits change only stages that had not yet
run. Its checks ran with build/tae_partition and build/hoist_tae pointing to
P18 and T16, as make signoff's two phases (partition phase: sign-off PASS,
part-scan-sim and fourstate pass).

Tries
-----

- First try: the double-spacing rule on every clock net without one (1,104
  nets). Global routing had no overflow, but the first pass of detailed
  routing took 21.6 minutes to 80% with 15,102 violations, against 10.9
  minutes and 7,849 in run T15. It was stopped.
- Second try: the rule only on the clock nets that drive buffers,
  inverters or partitions (186 nets, besides the tree's 286 roots, which
  keep their own). The 918 leaf nets keep the minimum. The first pass took
  16 minutes with 13,982 violations (T15: 16 and 14,401), and the detailed
  route ended after 60 minutes with 718,321 um of wire and one violation: a
  spacing violation between the port nets core_clk and s_axi_araddr[0] at
  their pins on the north edge, where core_clk's pin stands at minimum
  spacing. eco_route.tcl now takes the rule back from nets on top-level
  ports (core_clk and axi_clk_out) before each full route; the first
  round's route then ended with 0 violations.

Results
-------

Each round's full route took longer than run T15's: 51.5 and 59.4 minutes
against 44.7 and 45.4 minutes. The clock nets kept their capacitance
through the second round's route: between the extractions of the first and
the second round's routes (flow/common/clock_net_caps.py), 1,173 clock nets
changed by -1.81 to +1.62 fF, against +12.17 fF on
clknet_1_1_0_axi_clk_registers in run T15.

The following table shows the worst slack (ps) that each ECO session read
before and after its repair. T15's third round is its probe's rerun with
TOP_DIVIDER_OFFSET_PS=10, whose logs replaced the first ones.

============================================  ==============  ==============
Session (ECO round, corner, mode)             T15             T16
============================================  ==============  ==============
Round 1 hold, FF, func                        -15.1 / +10.0   -9.7 / +10.0
Round 2 hold, FF, shift (buffers)             -33.4 / +15.0   -31.0 / +15.0
                                              (174)           (30)
Round 2 hold, FF, func (buffers)              -37.2 / +15.0   -32.1 / +15.0
                                              (35)            (69)
Round 3 setup, SS, before / after swaps       +38.1 / +38.1   -14.3 / +21.3
Round 3 hold, FF, shift, before / after       -14.0 / -12.1   -3.3 / +1.9
Round 3 hold, FF, func, before / after        +11.5 / +11.5   +2.9 / +2.9
============================================  ==============  ==============

The sign-off of the top (make signoff's top phase) failed one check::

    FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 68.271 ps (at most 60), estimate[6].u_est_spine/chain.stage_reg[2].valid$_SDFF_PN0_/CLK; 7 of 7745 pins over

Slack passed (36 of 36), shift-mode FF hold included, and so did every
other check of the sign-off (28 passed; DRC and LVS clean) and every check
of the project. The top phase of make signoff ran from 15:13 to 15:52 and
ended ``1 failed`` (the top's sign-off). release_figures.py printed the
following figures from its reports (excerpt)::

    Top setup, SS                                +21.3 ps
    Top hold, SS / FF, func                      +12.6 / +2.8 ps
    Top hold, SS / FF, shift                     +12.8 / +1.9 ps
    Top slew, SS                                 284.2 ps worst
    Top port skew, clock slew                    32.6 ps, 68.3 ps
    Top static IR, virus power                   1.2777 % VDD, 1.2586 % VSS; u_part1
    Flat setup, SS                               +20.73 ps
    Flat hold, FF, func / shift                  +8.16 / +8.16 ps
    core_clk insertion / skew, flat, SS          526.28 / 81.02 ps
    axi_clk insertion / skew, flat, SS           524.47 / 45.43 ps
    axi_clk mean offset, SS / FF (magnitude)     5.97 / 10.27 ps
    IR at 1.25x, VDD, spread / lumped            1.447% (u_part0) / 1.889% (u_part1)
    IR at 1.25x, VSS, spread / lumped            1.513% (u_part7) / 1.869% (u_part5)
    SLVT share of cells                          0.31%
    Scan shift, top-scan-sim                     40 passed, 0 failed
    Memory BIST, final netlists                  PASS in 3,142 cycles

make partition-feeds gave 1.46 to 1.47 mV (VSS) and 1.13 to 1.14 mV (VDD)
for the four sets of vias as built, against 1.66 and 1.63 mV at the
configured points, and make hot-spots found no hot spot at the top; its 38
hot points are the partition's clock-buffer peaks of run P18. The top's
total power at the virus workload was 324.3 mW.

Cause of the clock slew miss
----------------------------

The seven pins hang on one leaf net, clknet_3_1__leaf_core_clk_registers_2.
Its driver (BUFx12 at 355, 141) and its nine registers, two at x = 324 and
seven at x = 402 to 410, span 92.3 um (half perimeter), and the net routed
86.4 um on M2 and 29.6 um on M3 (18.4 fF of wire). The builder made it so
(the same places in 4_1_cts.odb), since it times clock wires on M5 while
the leaf nets route on M2 and M3. The widest leaf nets of run T15 spanned
71.3 um and passed. post_cts.tcl now splits every leaf net wider than
TOP_LEAF_SPAN_UM = 80 um at the widest gap between its registers: the group
farther from the driver gets a copy of the driver, fed from the same net.
On T16's tree only this net is wider than 80 um among the register leaves.
This fix was not built through to sign-off in this run.
