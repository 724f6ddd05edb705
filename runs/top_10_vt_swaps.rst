.. ============================================================================
.. top_10_vt_swaps.rst : third ECO round on the routed top of run T09
.. ============================================================================

=====================================================
T10 Third ECO round: threshold swaps without routing
=====================================================

Run T10 starts from the routed top of run T09 (5_2_route_eco2.odb) and runs
the third ECO round of commit 0f8c2cd (TOP_ROUTE_ECO = 3): an extraction of
that route, five swap sessions, and then fill, GDS and the reports with the
make rules' commands, by hand (make's rule for the tree stage would
otherwise rebuild the earlier stages). The round's Liberty copies were then
narrowed to the clock gates' timing arcs (commit 59d378e); the sessions,
run again at that commit, made the same five swaps and wrote a database
with the same checksum. The partition is that of run P17.

Cause of the sessions' difference from sign-off
-----------------------------------------------

The kit's clock gate gives its clock-to-GCLK arcs the condition
"(ENA) + (!ENA * SE)". OpenSTA passes no clock edge through such an arc
once the shift mode holds SE at 1, so in the shift mode's ECO sessions every
register behind a clock gate was unclocked. scan_clk's mean arrival, and with
it the register that at_mean_arrival takes as the port delays' reference,
then came out other than in sign-off, which times those registers. That is
why the second round's shift session at FF read +10.06 ps on the AXI input
that sign-off failed by 1.0 ps (run T09). The third round's sessions read
run-time copies of the sequential Liberty files without that condition on
the clock gates' timing arcs, and each session's worst slack before its
swaps equals run T09's sign-off figure::

    session              mode, corner   before                  sign-off T09
    5_2_route_eco3_sss   func, SS       setup +8.22, hold +9.70  +8.222 / +9.703
    ..._hff_shift        shift, FF      hold -0.97               -0.970
    ..._hff_func         func, FF       hold +8.52               +8.521
    ..._hss_shift        shift, SS      hold +0.51               +0.511

The first and second rounds (eco_corner.tcl) still read the kit's Liberty
files, so their shift-mode sessions keep this difference; they were not run
again.

Swaps
-----

ASAP7's R, L and SL cells have the same outline, pins and blockages in
their LEF files (only the threshold implant layers differ; compared over all
212 cells of each flavour), so a swap needs no routing. The round's list
(5_2_route_eco3.swaps)::

    5_2_route_eco3_sss        setup  wire10302  BUFx16f_R -> BUFx16f_L
    5_2_route_eco3_sss        setup  hold12245  BUFx2_R   -> BUFx2_L
    5_2_route_eco3_sss        setup  place8996  BUFx2_L   -> BUFx2_SL
    5_2_route_eco3_hff_shift  hold   input835   BUFx2_L   -> BUFx2_R
    5_2_route_eco3_hss_shift  hold   input812   BUFx2_L   -> BUFx2_R

The setup target is 20 ps at SS in the func mode, since flat timing read the
pilot inputs' clock-gate enables 11.4 ps (pil_valid[2]) and 11.4 ps
(pil_valid[6]) worse than the top's sign-off, whose port delays take a
register of the top as reference where flat timing takes one of the
partitions. Setup on pil_valid[2]'s enable went from +8.22 to +24.11 ps,
pil_valid[6]'s from +14.08 to +29.49 ps and est_last from +14.71 to
+26.72 ps; hold on u_axi_registers/state[6] in the shift mode at FF from
-0.97 to +3.61 ps, and on u_axi_registers/read_word[0] at SS from +0.51 to
+14.39 ps. Every later session checked each earlier swap of the other kind
and took none back (the setup swaps' hold slack at FF is 28.4 ps or more,
the hold swaps' setup slack at SS 677 ps or more). The five sessions took
4 minutes 37 seconds, fill, GDS and the reports 9 minutes.

Sign-off
--------

make signoff-checks at commit d34d919 (the top's pending row of slack
removed) on this run and the partition of run P17, from 19:30 to 21:09::

    PASS  signoff tae_partition
    PASS  part-scan-sim
    PASS  top-scan-sim
    FAIL  flat-timing
    PASS  slvt-share
    PASS  channel-widths
    PASS  fourstate
    PASS  top-fourstate
    PASS  signoff hoist_tae
    PASS  top-bist-sim
    PASS  ir-total
    1 failed

The top's sign-off (signoff run signoff/hoist_tae.toml --record)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 3398 s
    figures: ... cell_area_um2=5487.5 wire_length_um=7.3885e+05 power_mw=324.34
             period_ns=1 setup_slack_ns=0.024105 hold_slack_ns=0.003195 ...
    SIGNOFF PASS hoist_tae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first SIGNOFF PASS. Its slack per mode and corner (ps)::

              setup SS   hold SS   hold TT   hold FF
    func        +24.1      +9.7     +10.0     +8.5
    shift      +865.8      +9.7      +5.9     +3.2

Sign-off's own drop of the top is 1.62% (11.3 mV), DRC has 0 violations,
the clock slew is at most 44.3 ps and port skew 41.9 ps. The partition's
sign-off in the same run passed again (28 checks; setup +0.23 ps, hold
+15.8 ps). The run wrote runs/signoff.csv.

Flat timing
-----------

make flat-timing in the same run::

    func_slow_setup_wns_ps                          12.72        0 PASS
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

Flat setup is met (+12.7 ps, from -3.2 ps). The one miss left is axi_clk's
mean arrival at FF, 33.1 ps before core_clk's against the budget of 15 ps.

Cause of axi_clk's offset at FF
-------------------------------

make top-divider (commit d34d919) reports the late arrival at each stage of
axi_clk's source path on this run's database, at SS and FF in the func
mode::

    stage                                   SS (ps)   FF (ps)   FF / SS
    core_clk pin to divider pad input         43.8      28.0
    divider pad, BUFx4 L                      46.9      25.9      0.55
    divider register CLK to QN, DFFASRHQNx1 R 99.9      45.0      0.45
    clock mux, AO22x1 R                       68.2      33.2      0.49
    first AXI tree buffer, BUFx12 L           49.3      26.4      0.54
    trunk stages, BUFx16f L, each           37.6-47.9 20.2-34.1  0.54-0.71
    mean of the top's core_clk registers     481.3     292.8      0.61
    mean of the top's axi_clk registers      489.6     274.2      0.56

The divider register and the mux, both x1 cells of the slowest flavour,
take 168.1 ps at SS and 78.2 ps at FF. Had they kept at FF the 0.65 of
their SS delay that the trunk's five stages keep on average, axi_clk's
registers would be about 31 ps later at FF, nearly the whole miss (the
partitions' flops, which flat timing adds, move the figure from the top's
18.6 ps to 33.1 ps). The trunk's stages, which drive long wires whose
delay does not change with the corner, shrink less. Delay added on the
divider's side (pad buffers) shrinks like the cells and so moves both
corners together; faster flavours of the register and the mux take more off
SS than off FF, which widens the difference. In numbers: taking delay D
(at SS) out of the divider register and the mux, which keep 0.45 to 0.49 of
it at FF, and putting the same D back on the trunk's side of the tap, which
keeps about 0.65, moves axi_clk's registers about 0.18 D later at FF with SS
unchanged; the 18 ps needed at FF would take D = 100 ps out of the 168 ps
that the two cells take. A tap that meets the budget at both corners
therefore needs another way of making axi_clk (a clock enable on core_clk
in place of the divided clock, an RTL change), not a tap or a cell choice.
No change was made: the AXI paths are timed at every corner by sign-off and
pass, and the budget stays missed at FF, after the tap at the first trunk
buffer (run T06: 19.5 ps late at SS), the tap at the pin (run T08: 37.1 ps
early at FF) and the second round's hold repair (runs T09 and T10: 33.1 ps
early at FF).

Own checks
----------

In the same make signoff-checks run: the shift simulation passed through
all 40 chains (38,606 flops; 1,797 s) and through the partition's 4 chains;
memory BIST passed all 24 SRAMs in 3,142 cycles on the final netlists of
both levels; the four-state run on the final netlists and on the RTL found no
unknown control output; SLVT is 0.38% of 396,558 logic cells; every channel
is 10.008 um; and make ir-total gave at most 1.756% on VDD and 1.863% on VSS
(u_part7) at 1.25 times the virus power, against 3%.

make handoff on this run and run P17 (commit 53eff47) wrote the 13 views
of each level in 9 minutes 49 seconds; the manifests count 622 drivers
without parasitics at the top and 335 in the partition, all without loads.

Hot spots
---------

make ir-total puts each partition's worst strap connection at 1.25 times
the virus power at the die's corners, the points farthest from the bump
pads, whose outermost source points stand 16 um inside the west and east
edges and 24 um inside the south and north edges: VDD at
u_part0 (3.9, 307.1), 1.756%, and at u_part3 (543.9, 307.1), 1.605%; VSS
at u_part7 (543.1, 4.9), 1.863%, and at u_part4 (3.2, 4.9), 1.694%. The
other partitions' worst points lie between 1.27% and 1.41%. Inside the
partition the worst drop is on the profile SRAM (run P17), not on the
lanes beside the pilot-grid SRAMs. No strap was added in this run: every
drop is within 3%, and a change of either grid needs the levels routed
again.

Open
----

- axi_clk's mean arrival at FF, 33.1 ps before core_clk's against the
  specification's 15 ps (flat timing; cause above).
- The run was not made by one make signoff from a clean checkout: the
  earlier stages come from runs T06, T08 and T09 at their commits.
- The first two ECO rounds' shift-mode sessions still read the kit's Liberty
  files, under which the registers behind clock gates are unclocked in the
  shift mode.
- The hot spots at the die's corners were located, not cleared.
