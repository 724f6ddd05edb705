.. ============================================================================
.. build_02_clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

======================================================
B02 make signoff from a clean checkout, commit d60052f
======================================================

Run B02 is one ``make signoff`` in a fresh clone of commit d60052f with an
empty build folder, on a new machine, started at 03:12. Beside it ran
only the 1-thread trials of run T11 and, later, the release sign-off. The flow's files at d60052f equal those of commit d34d919
(the later commits change records, the README, documents and pictures). The
locked limits were reachable from the clone, so the lock check ran.

Build
-----

The stages ran in the following times on 8 threads (partition) and 12
threads (top).

=============================================  ===========  ==========
Stage                                          Ended        Minutes
=============================================  ===========  ==========
Partition to GDS (make part-final)             03:58        46
Partition views, one session a corner          04:00        2
Top synthesis to the repaired tree             04:12        12
Top global routing and its hold session        04:21        9
Top detailed routing                           05:08        46
First ECO round, sessions and route            06:02        54
Second ECO round, sessions and route           06:58        56
Third ECO round (swaps), fill, GDS, reports    07:07        9
=============================================  ===========  ==========

Every figure that the earlier runs recorded was repeated exactly, as shown
in the following table.

=============================================  ===========================  ===========================
Figure                                         Earlier run                  B02
=============================================  ===========================  ===========================
Top detailed route, wire                       723,151 um (T06)             723,151 um
First round, hold at FF before / after         -16.67 / +10.00 ps (T08)     -16.67 / +10.00 ps
First round, setup at SS before / after        -12.29 / +10.32 ps (T08)     -12.29 / +10.32 ps
First round's route, wire                      741,352 um (T08)             741,352 um
Second round, shift FF                         -26.02 to +10.06 ps, 56      -26.02 to +10.06 ps, 56
                                               buffers, 5 pads (T09)        buffers, 5 pads
Second round, func FF                          -8.95 to +10.00 ps, 343      -8.95 to +10.00 ps, 343
                                               buffers (T09)                buffers
Second round, func SS setup                    +13.26 ps, 174 buffers in    +13.26 ps, 174 buffers in
                                               211 nets (T09)               211 nets
Second round's route, wire                     738,850 um (T09)             738,850 um
Third round's swaps                            5, listed in T10             the same 5
=============================================  ===========================  ===========================

The partition's release sign-off (below) gave the figures of run P17 to the
last digit.

Sign-off and checks
-------------------

make signoff then ran the sign-off of both levels and the project's checks
from 07:07 to 07:52, and ended with one failed check (make's exit status 2)::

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

The sign-off of each level (signoff run --record)::

    SIGNOFF PASS tae_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hoist_tae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=5487.5 wire_length_um=7.3885e+05 power_mw=324.34
             period_ns=1 setup_slack_ns=0.024105 hold_slack_ns=0.003195 ...

The run rewrote runs/signoff.csv with the same figures (the clone's work
tree stayed clean). Every slack, port-skew and clock-slew item of the top
equals run T10's, and so do the flat-timing figures (setup +12.72 ps, hold
at FF +8.52 ps in the func mode and +3.66 ps in the shift mode). The one
failed check is flat timing's budget of axi_clk's mean arrival at FF, 33.09
ps against 15 ps, as in run T10. ir-total gives 1.756% on VDD (u_part0) and
1.863% on VSS (u_part7), and the BIST of all 24 SRAMs passes in 3,142
cycles.

Release and hand-off
--------------------

signoff run --release ran beside the checks on the same build, each level
with its own output folder (build/release/NAME). The partition's ran from
05:43 to 06:14 on 3 cores and passed 29 checks (lock and record included).
The top's ran from 07:17 to 08:12 on 8 cores, after the partition's sign-off
of make signoff had passed::

    SIGNOFF PASS tae_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoist_tae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

make handoff ran from 07:07 to 07:11 and wrote the 13 files of each level.
The partition's parasitics came from its release sign-off. The top's were
extracted by make handoff, because the top's sign-off had not yet written
its own; they were not compared with sign-off's.

The IR maps in doc/images were drawn again from this run's sign-off (make
ir-maps LEVEL_PART_RUN=B02 LEVEL_TOP_RUN=B02).
