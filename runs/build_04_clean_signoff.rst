.. ============================================================================
.. build_04_clean_signoff.rst : make signoff from a clean checkout of main
.. ============================================================================

======================================================
B04 make signoff from a clean checkout, commit 1c08c15
======================================================

Run B04 is one ``make signoff`` in a fresh clone of commit 1c08c15 with an
empty build folder, started at 16:35 with an empty HOME. It is the first
build of both levels with every change made after release 1.1, the split of
wide leaf nets (design review, row F12) among them, which no earlier run
had built past global routing. The locked limits were reachable from the
clone, so the lock check ran. Beside the build ran only the partition's
release sign-off, the top's layout picture and, later, the top's release
sign-off and make handoff (below).

Build
-----

The stages ran in the following times on 8 threads (partition) and 12
threads (top). Each time is the end of the stage's last log.

=============================================  ===========  ==========
Stage                                          Ended        Minutes
=============================================  ===========  ==========
Partition to GDS (make part-final)             17:17        42
Partition views, one session a corner          17:19        2
Top synthesis to the repaired tree             17:39        20
Top global routing and its hold session        17:44        5
Top detailed routing                           18:35        51
First ECO round, probe, sessions and route     19:29        54
Second ECO round, sessions and route           20:34        65
Third ECO round (swaps), fill, GDS, reports    20:44        10
=============================================  ===========  ==========

The partition's final netlist and DEF are byte for byte those of run P18
(compared with cmp), so every partition figure of run P18 stands for this
build. The top's tree split one leaf net, as in run T17::

    [INFO FLW-1096] clknet_3_1__leaf_core_clk_registers_2: 92.3 um wide, 7 of 9 registers to clkbuf_3_1__f_core_clk_registers_2_split at (404.9, 136.5)
    [INFO FLW-1097] 1 leaf nets wider than 80 um split

Global routing had no overflow, with 774,175 um of estimated wire, and its
hold session at FF went from -18.4 to +4.9 ps with 725 buffers, as in run
T17. The detailed route ended with 720,541 um of wire and one violation, a
spacing violation on M5 between the port nets core_clk and
s_axi_araddr[0] at their pins, as in run T16. The first ECO round takes the
double spacing back from the two port nets (core_clk and axi_clk_out)
before its full route, and both rounds' routes ended with 0 violations, at
740,238 um and 739,664 um of wire.

ECO rounds
----------

The following table shows the worst slack (ps) that each ECO session read
before and after its repair, beside run T16's, which was built at the flow
of commit 84a4348 on the same partition without the split of wide leaf
nets.

============================================  ==============  ==============
Session (ECO round, corner, mode)             T16             B04
============================================  ==============  ==============
Probe: divider offsets, SS / FF, 7 pads       +43.4 / +13.5   +41.9 / +12.1
Round 1 hold, FF, func                        -9.7 / +10.0    -13.2 / +10.0
Round 1 setup, SS                             -11.5 / +11.6   -14.2 / +18.8
Round 2 hold, SS, shift                       -51.7 / +10.0   -49.3 / +10.2
Round 2 hold, FF, shift                       -31.0 / +15.0   -26.7 / +12.0
Round 2 hold, SS, func                        -43.9 / +13.9   -48.2 / +14.0
Round 2 setup, SS, before / after             -0.2 / +7.8     +26.0 / +18.7
Round 2 hold, FF, func                        -32.1 / +15.0   -34.8 / +15.0
Round 3 setup, SS, before / after swaps       -14.3 / +21.3   -4.0 / +23.5
Round 3 hold, FF, shift, before / after       -3.3 / +1.9     -1.3 / +3.9
Round 3 hold, FF, func, before / after        +2.9 / +2.9     +3.8 / +3.8
============================================  ==============  ==============

Buffer counts are left out. In run T16's first round the count in the
resizer's table falls from 1,221 to 2 between two iterations, and its
closing line (RSZ-0032) then says 16, so that line is not a count of every
buffer inserted; the counts that run T16's record gives for its second
round come from the same line.

The second round's shift-mode FF session stopped at +12.0 ps, short of its
15 ps target, and the third round's swaps left one endpoint below their
5 ps target in each mode (pilot[5].u_credit/beat_data[66], +3.9 ps shift
and +3.8 ps func): the functional session made no swap on it, and the
shift session's three swaps raised two other endpoints above 5 ps. The third
round's probe chose pads L,L,L,L,L with one swap to R (divider offsets
+0.6 ps at SS and -12.0 ps at FF), and its setup swaps moved est_valid from
-4.0 to +23.8 ps.


Sign-off and checks
-------------------

The partition's phase of make signoff ran beside the top's build, from
17:19 to about 17:40, and passed::

    SIGNOFF PASS tae_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  signoff tae_partition
    PASS  part-scan-sim
    PASS  fourstate

The top's phase started at 20:44. The top's release sign-off (signoff run
--release) was started beside it at 20:45, and with two sign-offs of the
top, the four feed-point runs of make partition-feeds and the simulators'
compiles on the machine's 47 GB, the kernel's out-of-memory killer ended
the sign-off of make signoff at about 20:47, during its crossings check::

    flow/common/signoff_checks.sh: line 37: 21920 Killed                  signoff run "signoff/$name.toml" --record > "$log" 2>&1
    FAIL  signoff hoist_tae (log build/signoff/hoist_tae.log)

The kill came from running the release sign-off beside the top phase, not
from the design. Both runs were stopped at 20:48, and the top's phase was
run again alone on the same databases, as make signoff runs it
(``FEEDS_TOP_ODB=build/hoist_tae/results/asap7/hoist_tae/base/6_final.odb
flow/common/signoff_checks.sh build/signoff/summary.txt top``), from 20:48,
after the killed phase's line was taken out of the summary. The top's
release sign-off ran once the rerun's sign-off had passed. So this
build's sign-off is make signoff
with its second step run twice, not one uninterrupted make signoff.

The top's phase, run again, took from 20:48 to 21:20 and ended with none
failed; the summary of make signoff (build/signoff/summary.txt)::

    PASS  signoff tae_partition
    PASS  part-scan-sim
    PASS  fourstate
    PASS  top-scan-sim
    PASS  flat-timing
    PASS  slvt-share
    PASS  channel-widths
    PASS  top-fourstate
    PASS  signoff hoist_tae
    PASS  top-bist-sim
    PASS  ir-total
    PASS  hot-spots
    PASS  partition-feeds
    0 failed

The top's sign-off (signoff run --record)::

    SIGNOFF PASS hoist_tae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=5875.3 wire_length_um=7.3966e+05 power_mw=324.31
             period_ns=1 setup_slack_ns=0.023475 hold_slack_ns=0.00378 ...

The two sign-off runs rewrote runs/signoff.csv with these figures.
release_figures.py printed the following figures from the build's reports::

    Partition sign-off                           SIGNOFF PASS (28 checks)
    Partition setup, SS                          +2.46 ps
    Partition hold, FF                           +16.3 ps
    Partition static IR, virus power             0.23657 % VSS, 0.23343 % VDD
    Top sign-off                                 SIGNOFF PASS (29 checks)
    Top setup, SS                                +23.5 ps
    Top hold, SS / FF, func                      +6.4 / +3.8 ps
    Top hold, SS / FF, shift                     +8.1 / +3.9 ps
    Top recovery, SS, func / shift               +604.5 / +844.5 ps
    Top slew, SS                                 313.2 ps worst
    Top port skew, clock slew                    49.9 ps, 47.6 ps
    Top static IR, virus power                   1.2777 % VDD, 1.2586 % VSS; u_part1
    Top DRC and LVS                              drc pass, lvs pass
    Flat setup, SS                               +25.84 ps
    Flat hold, FF, func / shift                  +7.13 / +5.75 ps
    core_clk insertion / skew, flat, SS          552.76 / 91.14 ps
    axi_clk insertion / skew, flat, SS           539.29 / 44.96 ps
    axi_clk mean offset, SS / FF (magnitude)     4.96 / 11.71 ps
    IR at 1.25x, VDD, spread / lumped            1.447% (u_part0) / 1.889% (u_part1)
    IR at 1.25x, VSS, spread / lumped            1.513% (u_part7) / 1.869% (u_part5)
    SLVT share of cells                          0.31%
    Channels between partitions                  10.008 um
    Scan shift, top-scan-sim                     40 passed, 0 failed
    Scan shift, part-scan-sim                    4 passed, 0 failed
    Four-state, top-fourstate                    PASS
    Four-state, fourstate                        PASS
    Memory BIST, final netlists                  PASS in 3,142 cycles

The worst paths: setup at SS on the output seed_ready from the core
reset's synchronizer (+23.5 ps); hold at FF in both modes on the input
pil_data[546] to pilot[5].u_credit/beat_data[66] (+3.8 and +3.9 ps); the
core_clk port registers' skew at SS at pilot[6].u_credit/beat_data[14]
(517.8 ps against a mean of 467.9 ps). The axi_clk mean offset is +4.96 ps
at SS and -11.71 ps at FF.

make partition-feeds gave 1.13 to 1.14 mV (VDD) and 1.46 to 1.47 mV (VSS)
for the four sets of vias as built, against 1.63 and 1.66 mV at the
configured points. make hot-spots found 38 hot points in 8 places, all of
them the partition's clock-buffer local peaks, and none at the top or in
either total. The top's power at the virus workload is 324.31 mW, of which
the eight partitions draw 318.24 mW.

Cost of the hold margins
------------------------

The second round's FF sessions now repair hold to 15 ps (release 1.1:
10 ps), and the third round's swaps aim at 5 ps. The top's cell area in
sign-off is 5,875.3 um2 against 5,470.4 um2 in release 1.1 (+405 um2,
+7.4%), and its final DEF holds 9,967 instances named hold* (run T16, with
the same targets: 5,894.3 um2 and 10,146). Release 1.1's count of hold
buffers was not taken, and the growth has not been split among the hold
targets, the clock spacing and the leaf split. Setup at SS went from +30.0
to +23.5 ps, and the power at the virus workload from 324.36 to 324.31 mW.

Against run T16
---------------

Run T16 was built at the flow of commit 84a4348 on the same partition,
without the split of wide leaf nets. B04 passes the clock slew check that
T16 failed (47.6 ps against 68.3 ps at TT), and its hold at FF is better in
sign-off (+3.8 / +3.9 ps against +2.8 / +1.9 ps), but its tree is later:
the mean arrival of core_clk's pins in flat timing is 507.0 ps against
491.6 ps, the latest 552.8 ps against 526.3 ps, the skew 91.1 ps against
81.0 ps, and the port registers' skew at SS 49.9 ps against 32.6 ps. The
worst slew at SS rose from 284.2 to 313.2 ps. The cause was not traced in
this run (design review, row F13).

Release and hand-off
--------------------

signoff run --release ran on the build, each level with its own output
folder (build/release/NAME). The partition's ran from 17:19 to 17:35, beside
the partition's phase of make signoff::

    SIGNOFF PASS tae_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ran from 21:17 to 21:41, after the rerun's sign-off had passed and beside
its ir-total and hot-spots::

    SIGNOFF PASS hoist_tae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

make handoff ran from 21:20 to 21:23 after make signoff and wrote the 13
files of each level, each level's parasitics from make signoff's sign-off
of that level. make handoff-spef passed at SS, FF and TT: 40,953 nets in
each file, none in one file only, and no difference in any net's
capacitance or resistance. make handoff-spef-timing read the same worst
slacks with both files (SS setup +23.475 ps, hold +6.383 ps; FF setup
+185.048 ps, hold +3.780 ps), and its reports differ only in the name of
the SPEF file.

The IR maps in doc/images were drawn again from this run's sign-off (make
ir-maps LEVEL_PART_RUN=B04 LEVEL_TOP_RUN=B04), and the layout picture from
its final stage (make top-image TOP_STAGE=6_final).

Open
----

- make signoff's top phase ran twice (above); one uninterrupted make
  signoff of commit 1c08c15 has not been shown.
- Hold at FF is +3.8 ps (func) and +3.9 ps (shift) in sign-off, below the
  5 ps that the third round aims at (design review, row F8).
- The core_clk port registers' skew at SS is 49.9 ps against 50 ps, and
  core_clk's flat skew 91.1 ps against 100 ps; the later tree against run
  T16 is not traced (row F13).
- The integration notes' figure of cells of both levels (301,097, run
  B03) could not be repeated from this build's DEF by
  counting its components. The notes now give the standard cells without
  fill, decap and tap cells, counted from the DEF of each level (45,298 in
  the partition, 39,507 in the top).
