.. ============================================================================
.. build_03_clean_signoff.rst : make signoff from a clean checkout of main
.. ============================================================================

======================================================
B03 make signoff from a clean checkout, commit 4959f78
======================================================

Run B03 is one ``make signoff`` in a fresh clone of commit 4959f78 with an
empty build folder, started at 19:28. The flow's files at 4959f78 equal
those of commit 846ce0b, with which run T14 was built stage by stage (the
later commit changes records, the README, the layout picture and empties
signoff/pending). The locked limits were reachable from the clone, so the
lock check ran. Beside the build ran only the partition's release
sign-off and, later, make handoff and the top's release sign-off (below).

Build
-----

The stages ran in the following times on 8 threads (partition) and 12
threads (top). Each time is the end of the stage's last log.

=============================================  ===========  ==========
Stage                                          Ended        Minutes
=============================================  ===========  ==========
Partition to GDS (make part-final)             20:14        46
Partition views, one session a corner          20:16        2
Top synthesis to the repaired tree             20:31        15
Top global routing and its hold session        20:40        9
Top detailed routing                           21:28        48
First ECO round, probe, sessions and route     22:23        55
Second ECO round, sessions and route           23:16        53
Third ECO round (swaps), fill, GDS, reports    23:28        12
=============================================  ===========  ==========

The partition's final netlist and its three views are byte for byte the
files of run P17's build, and the top's final netlist and DEF those of run
T14's build (compared with cmp).
Every figure that run T12 (to the detailed route) and run T14 (the three
ECO rounds) recorded was repeated exactly, as shown in the following
table. The lines that give slack, buffer counts and the pads' choices in
the logs of every ECO and probe session equal those of run T14.

=============================================  ===========================  ===========================
Figure                                         Earlier run                  B03
=============================================  ===========================  ===========================
Top detailed route, wire                       714,881 um, 0 violations     714,881 um, 0 violations
                                               (T12)
Probe on the detailed route                    +28.9 / +4.9 ps, six pads,   +28.9 / +4.9 ps, six pads,
                                               one removed (T14)            one removed
First round, hold at FF before / after         -10.98 / +10.01 ps (T14)     -10.98 / +10.01 ps
First round, setup at SS before / after        -13.88 / +14.70 ps (T14)     -13.88 / +14.70 ps
First round's route, wire                      734,042 um (T14)             734,042 um
Second round, func hold SS, setup SS           -11.58 / +11.61 ps, +5.35    -11.58 / +11.61 ps, +5.35
                                               ps (T14)                     ps
Second round's route, wire                     732,886 um (T14)             732,886 um
Probe on the second round's route              +9.1 / -6.5 ps, pads         +9.1 / -6.5 ps, pads
                                               L,L,L,L,SL (T14)             L,L,L,L,SL
Third round, setup at SS                       -4.54 to +29.97 ps, 2 swaps  -4.54 to +29.97 ps, 2 swaps
                                               (T14)
=============================================  ===========================  ===========================

Sign-off and checks
-------------------

make signoff then ran the sign-off of both levels and the project's checks
from 23:28 to 00:37, and ended with none failed (make's exit status 0)::

    PASS  signoff tae_partition
    PASS  part-scan-sim
    PASS  top-scan-sim
    PASS  flat-timing
    PASS  slvt-share
    PASS  channel-widths
    PASS  fourstate
    PASS  top-fourstate
    PASS  signoff hoist_tae
    PASS  top-bist-sim
    PASS  ir-total
    0 failed

The sign-off of each level (signoff run --record)::

    SIGNOFF PASS tae_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hoist_tae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=5470.4 wire_length_um=7.3289e+05 power_mw=324.36
             period_ns=1 setup_slack_ns=0.029968 hold_slack_ns=0.000723 ...

The run rewrote runs/signoff.csv with these figures. The checks gave the
figures in the following table. Each equals run T14's.

=======================================  ==================================
Check                                    Result
=======================================  ==================================
Sign-off setup, SS                       +30.0 ps (pil_valid[2] to a
                                         credit clock gate's enable)
Sign-off hold, FF, func / shift          +0.7 / +0.7 ps
                                         (estimate[1].u_est_spine, data[73])
Sign-off hold, SS, func / shift          +13.2 / +13.2 ps
Sign-off recovery, SS, func / shift      +619.2 / +858.2 ps
Worst slew, SS                           275.5 ps against 320 ps
Port skew (SS), clock slew (TT)          47.6 ps, 42.6 ps
Static IR, virus power (sign-off)        1.28% VDD at u_part1, 1.26% VSS
                                         at u_part5
Power, virus workload (TT)               324.4 mW
DRC, LVS                                 clean, pass
Flat setup, SS                           +22.4 ps
Flat hold, FF, func / shift              +1.1 / +0.4 ps
axi_clk mean offset, flat, SS / FF       +1.7 / -10.3 ps
core_clk / axi_clk insertion, flat, SS   536.7 / 519.1 ps
core_clk / axi_clk skew, flat, SS        79.7 / 42.4 ps
ir-total at 1.25x virus power            1.55% VDD (u_part0), 1.62% VSS
                                         (u_part7)
top-scan-sim, part-scan-sim              40 of 40, 4 of 4 chains
top-bist-sim                             pass, 24 SRAMs in 3,142 cycles
fourstate, top-fourstate                 pass, pass
SLVT share, channels                     0.39%, 10.01 um
=======================================  ==================================

The partition's checks, which run T14 did not repeat, pass on this build:
its shift simulation through all four chains and its four-state run.

Release and hand-off
--------------------

signoff run --release ran beside the build and the checks, each level with
its own output folder (build/release/NAME). The partition's ran from 20:29
to 20:43, once the partition was built. The top's ran from 23:46 to 00:36,
after the partition's sign-off of make signoff had passed::

    SIGNOFF PASS tae_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoist_tae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

make handoff HANDOFF_SIGNOFF=build/release ran from 23:29 to 23:33 and wrote
the 13 files of each level. The partition's parasitics came from its
release sign-off. The top's were extracted by make handoff, because the
top's release sign-off had not yet written its own; they were not compared
with sign-off's.

The IR maps in doc/images were drawn again from this run's sign-off (make
ir-maps LEVEL_PART_RUN=B03 LEVEL_TOP_RUN=B03).

Open
----

- The hold margin at FF is 0.7 ps in sign-off and 0.4 ps in flat timing,
  as in run T14.
- The top's hand-off parasitics were not compared with sign-off's.
