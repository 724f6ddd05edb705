.. ============================================================================
.. build_05_axi_handshake.rst : make signoff with the AXI handshake fix
.. ============================================================================

==================================================================
B05 make signoff with the AXI handshake fix, resumed, release 1.3
==================================================================

Run B05 began as one ``make signoff`` in a fresh clone with an empty build folder
and an empty HOME, of the design of commit f8bbad9: release 1.2's design
with the AXI registers' handshake fix (design review, row F14), the
synchronizer wrapper and two corrected flow comments. The bench commits
that followed (4e44e4b and 65c19d3) change no file that the layout reads,
and were pulled into the clone during the build. The partition was built
first by ``make part-final part-abstract`` from 04:34, and the top's
synthesis by ``make top-synth`` at 04:40 beside it; make signoff, started
at 05:33, found both up to date, merged the partition's GDS again and wrote
its views again. The build was stopped in the top's second ECO round,
resumed in the same clone after a change of the flow, and reached SIGNOFF
PASS at both levels after a fourth ECO round (below). From the second
round's resumption on, the clone ran the flow of commit 662f683, whose
files it held byte for byte at the end of the build (compared with cmp).
It is release 1.3.

Partition
---------

The partition's RTL is release 1.2's. Its phase of make signoff ran beside
the top's build, from 05:35 to 05:55, and passed::

    SIGNOFF PASS tae_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  signoff tae_partition
    PASS  part-scan-sim
    PASS  fourstate

Its figures are run B04's: setup +2.458 ps at SS, hold +16.3 ps at FF and
0.2366% of static IR at the virus power. Only the power at the virus
workload moved, from 39.7799 to 39.7788 mW, which its sign-off wrote into
runs/signoff.csv. B04's files were not on this machine, so the netlist and
DEF were not compared byte for byte.

Top
---

The stages of the top ended at the following times on 12 threads. Each
time is the end of the stage's last log.

=============================================  ===========  ==========
Stage                                          Ended        Minutes
=============================================  ===========  ==========
Floorplan to the repaired tree                 05:58        25
Global routing and its hold session            06:09        11
Detailed routing                               07:52        103
First ECO round, probe and sessions            07:58        6
First ECO round's full route                   09:05        67
Second round, FF shift-mode hold session       09:12        7
=============================================  ===========  ==========

These times are of the first part of the build, up to its stop at 09:42
(below).

Detailed routing took about twice B04's 51 minutes, with 48 iterations
against the violations at the north pins. For 17 minutes of it the checks
of continuous integration ran beside it, and the partition's build, run
beside the top's synthesis, the bench and the mutants check, also took
longer than B04's (58 minutes against 44 to its views). The cause of the
slower route has not been traced.

The synchronizers change the top's netlist, so its placement and tree
differ from B04's. The tree split four register leaf nets wider than
80 um, where B04 split one::

    [INFO FLW-1096] clknet_2_2_0_u_prof_spine\/chain.stage_reg\[0\].data_clk_2: 87.6 um wide, 5 of 7 registers to ..._split at (315.6, 134.8)
    [INFO FLW-1096] clknet_2_3_0_u_prof_spine\/chain.stage_reg\[0\].data_clk_2: 81.2 um wide, 2 of 9 registers to ..._split at (409.5, 175.6)
    [INFO FLW-1096] clknet_1_0_0_estimate\[0\].u_est_spine\/chain.stage_reg\[0\].data_clk_centre: 133.8 um wide, 1 of 4 registers to ..._split at (271.4, 5.7)
    [INFO FLW-1096] clknet_1_1_0_estimate\[0\].u_est_spine\/chain.stage_reg\[0\].data_clk_centre: 145.1 um wide, 2 of 4 registers to ..._split at (272.9, 217.1)
    [INFO FLW-1097] 4 leaf nets wider than 80 um split

Global routing had no overflow on any layer, with 798,698 um of estimated
wire (B04: 774,175 um). Its hold session at FF went from -12.8 to -3.1 ps
with 833 buffers (B04: -18.4 to +4.9 ps with 725), and one pin
(estimate[0].u_est_spine/chain.stage_reg[0].data[34]) read 356 ps of slew
against 320 ps at that stage. The detailed route ended with 740,433 um of
wire and two violations, spacing on M5 at the north pins between port nets
(core_clk with s_axi_awaddr[0] and s_axi_wdata[31], axi_clk_out with
core_rst_n and s_axi_araddr[12]), which the first ECO round's full route
is built to clear, as in run B04.

The ECO sessions that ran read the following worst slacks before and after
their repair, beside run B04's.

============================================  ==============  ==============
Session (ECO round, corner, mode)             B04             B05
============================================  ==============  ==============
Probe: divider offsets, SS / FF, pads         +41.9 / +12.1,  +20.2 / +2.1,
                                              7 pads          5 pads
Round 1 hold, FF, func                        -13.2 / +10.0   -11.4 / +10.0
Round 1 setup, SS                             -14.2 / +18.8   +27.0 / +26.1
Round 2 hold, FF, shift                       -26.7 / +12.0   -26.6 / +10.2
Round 2 hold, SS, shift                       -49.3 / +10.2   -41.7 / +10.2
Round 2 hold, FF, func                         not recorded    -29.8 / +15.0
Round 2 setup, SS, before / after             +26.0 / +18.7   +13.2 / +6.0
============================================  ==============  ==============

The setup session found 36 slew misses at SS and, with the flow's margins,
buffered 668 nets with 1,013 buffers, and ended with no slew or
capacitance miss. The first round's full route ended with 0 violations
and 757,980 um of wire (B04: 740,238 um). The extraction after it, timed at
SS, gave +14.9 ps of setup and +11.1 ps of hold, against +26.1 ps of setup
before the route. Round 2's FF shift-mode session stopped at +10.2 ps with
105 buffers, short of its 15 ps target, as B04's stopped at +12.0 ps.

Stop and resumption
-------------------

The build was stopped at 09:42. Its second round's first session (hold at
FF in the shift mode) had repaired hold to +10.2 ps with 105 buffers at
09:12, and had then spent 30 minutes in its closing incremental global
route. The top's build was resumed at 10:09 in the same clone by ``make
top-final``, which found every stage up to the first round's extraction up
to date and ran the session again: it inserted the same 105 buffers,
changed the same 12,010 nets, and stayed in the incremental global route
from about 10:16. A sample of the process (perf) showed it in FastRoute's
maze routing throughout. A second copy of the session, run with the
router's verbose output, printed no iteration. The same session without a
global route, and then a full global route of its database (probe sessions
outside the flow), ended with 15 gcells one track over after 30 extra
iterations, all at the west edge (x < 10 um, y = 129 to 140 um) beside the
pil_data input buffers, where 928 hold buffers stood within 25 by 50 um
after the first round. The incremental route had no congestion-free answer
to converge to, and the build was stopped at about 10:35.

The flow was changed (commit 662f683; design review, row F15): the second
round's sessions leave the guides alone, and its route stage routes the
whole top globally again, with the remaining congestion allowed, before the
full detailed route, which must still end with no violation. The changed
scripts were copied into the clone. With their defaults they run the same
commands as before, so the first round's databases were kept, and their
dates were renewed with touch so that make would not build them again.
The first try of the route stage stopped at once on FLW-1021 (a guard that
expects the kept guides), which the change then limited to that mode; the
second round's sessions' databases were kept the same way.

Second round, resumed
---------------------

The second round's sessions ran from 10:53 to 10:59 without global
routing, with the figures in the table above. Its route stage ran from
about 11:03 to 12:35: pin access 75 s, the global route 292 s, which left
142 tracks of overflow, all within 20 um of the west edge between y = 120
and 160 um (GRT-0115, congestion allowed), and the detailed route 82.8
minutes in 43 iterations, which ended with 0 violations and 762,598 um of
wire. The extraction after it, timed at SS in the func mode, read -6.96 ps
of setup, +7.57 ps of hold and one pin over its slew limit (_19713_/A,
324.9 ps against 320 ps).

Third and fourth rounds
-----------------------

The divider probe read axi_clk's mean offset at -3.1 ps (SS) and -11.6 ps
(FF) with four pads of L, and the third round set them to R, R, L and SL.
Its sessions ended at 12:41 with setup at SS +18.94 ps (func; 9 swaps, one
endpoint left below 20 ps), hold at FF +7.00 ps (shift; one swap) and
+7.23 ps (func), and hold at SS +7.57 ps (shift). The final stages ended at
12:47.

The top's phase of the checks started at 12:47 on that database. The top's
sign-off failed its electrical check::

    FAIL  electrical   11 of 13 items passed, 145 s
            fail slew/func/SS: 1 pins over; worst _19713_/A 0.3249 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _19713_/A 0.3249 ns (at most 0.32)

and flat timing failed hold at FF in the shift mode by 2.05 ps, on the
output axi_clk_out, whose required time is the clock's arrival at the mean
register of the flat netlist (u_part6/u_power/high_power[13] at 269.09 ps,
plus 10 ps of uncertainty) against its own arrival of 277.04 ps. The
phase was stopped at 13:20, before its other checks had ended.

The net of _19713_/A is a scan net: the QN of an SDFHx1 at L drives its
chain neighbour's SI and an inverter 70 um away. A fourth round
(eco_slew.tcl) was added: it swaps the driver of each pin over its slew
limit one flavour faster, which keeps outline, pins and wires, and makes
the named swaps of TOP_ECO4_NAMED. A probe session of the top alone at FF
in the shift mode read axi_clk_out's arrival 3.67 ps later with its port
buffer (output925, BUFx2) at R instead of L, and that swap was named. The
round ran at 13:22::

    [INFO FLW-1106] _19713_/A: 4.90 ps over; driver estimate\[1\].u_est_spine\/chain.stage_reg\[1\].data\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    [INFO FLW-1112] output925: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (named)
    [INFO FLW-1107] 2 swaps, 0 pins over their slew limit

Setup at SS stayed +18.94 ps. The final stages ended at 13:29. Each new
guard of the flow was run once on a bad input and stopped with its error:
TOP_ECO_GRT=bogus (FLW-1098), TOP_ROUTE_GRT=bogus (FLW-1099), the fourth
round with its swaps turned off (FLW-1108, one pin over its limit), a named
swap to another cell (FLW-1111), and the slew report's reader fed a line of
no known form (FLW-1102, in a harness that stands in for the report).

Sign-off
--------

The top's phase ran again from 13:30 to 14:10, on the fourth round's
database, after the stopped phase's lines were taken out of the summary,
and ended with none failed; the summary of make signoff::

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
    figures: ... cell_area_um2=5953.6 wire_length_um=7.626e+05 power_mw=324.37
             period_ns=1 setup_slack_ns=0.018941 hold_slack_ns=0.007002 ...

release_figures.py printed the following figures from the build's
reports::

    Partition sign-off                           SIGNOFF PASS (28 checks)
    Partition setup, SS                          +2.46 ps
    Partition hold, FF                           +16.3 ps
    Partition static IR, virus power             0.23657 % VSS, 0.23343 % VDD
    Top sign-off                                 SIGNOFF PASS (29 checks)
    Top setup, SS                                +18.9 ps
    Top hold, SS / FF, func                      +7.6 / +7.2 ps
    Top hold, SS / FF, shift                     +7.6 / +7.0 ps
    Top recovery, SS, func / shift               +609.4 / +839.9 ps
    Top slew, SS                                 304.1 ps worst
    Top port skew, clock slew                    35.2 ps, 55.0 ps
    Top static IR, virus power                   1.277 % VDD, 1.2566 % VSS; u_part1
    Top DRC and LVS                              drc pass, lvs pass
    Flat setup, SS                               +11.40 ps
    Flat hold, FF, func / shift                  +7.68 / +1.62 ps
    core_clk insertion / skew, flat, SS          527.64 / 79.16 ps
    axi_clk insertion / skew, flat, SS           520.99 / 46.64 ps
    axi_clk mean offset, SS / FF (magnitude)     3.35 / 10.41 ps
    IR at 1.25x, VDD, spread / lumped            1.447% (u_part0) / 1.888% (u_part1)
    IR at 1.25x, VSS, spread / lumped            1.513% (u_part7) / 1.866% (u_part5)
    SLVT share of cells                          0.31%
    Channels between partitions                  10.008 um
    Scan shift, top-scan-sim                     40 passed, 0 failed
    Scan shift, part-scan-sim                    4 passed, 0 failed
    Four-state, top-fourstate                    PASS
    Four-state, fourstate                        PASS
    Memory BIST, final netlists                  PASS in 3,186 cycles

The axi_clk mean offset in flat timing is +3.35 ps at SS and -10.41 ps at
FF. The latest core_clk sink in flat timing is u_part4/u_profile/u_ram at
527.64 ps. The top's power at the virus workload is 324.37 mW, of which the
eight partitions draw 318.23 mW (39.78 mW each). Memory BIST of the final
netlists took 3,186 cycles against release 1.2's 3,142, with every AXI
access one axi_clk cycle longer.

Release and hand-off
--------------------

signoff run --release ran on the build, each level with its own output
folder (build/release/NAME). The partition's ran from 10:10 to about 10:35,
beside the top's resumed build (the partition's databases were not changed
after it)::

    SIGNOFF PASS tae_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ran from 14:10 to 14:40, after the top's phase had ended::

    SIGNOFF PASS hoist_tae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

make handoff ran at 14:11, beside the top's release sign-off, and wrote
the 13 files of each level, each level's parasitics from make signoff's
sign-off of that level. make handoff-spef passed at SS, FF and TT: 41,966
nets in each file, none in one file only, and no difference over the
bounds in any net's capacitance or resistance. make handoff-spef-timing
read the same worst slacks with both files (SS setup +18.941 ps, hold
+7.568 ps; FF setup +166.153 ps, hold +7.228 ps).

The IR maps in doc/images were drawn again from this run's sign-off (make
ir-maps LEVEL_PART_RUN=B05 LEVEL_TOP_RUN=B05), and the layout picture from
its final stage (make top-image TOP_STAGE=6_final).

Open
----

- The build is not one uninterrupted make signoff (above); one
  uninterrupted make signoff of commit 662f683 has not been shown.
- Flat timing meets hold at FF in the shift mode by 1.62 ps, on
  axi_clk_out, after a named swap that depends on this build's instance
  name (output925).
- The hold buffers of the pil_data inputs crowd the west edge; the second
  round's global route left 142 tracks of overflow there, which the
  detailed route cleared (design review, row F15).
- The second round's FF shift-mode session stopped at +10.2 ps, short of
  its 15 ps (row F8); sign-off's hold at FF is +7.0 ps.
- The top's clock slew at TT is 55.0 ps against 60 ps (release 1.2: 47.6
  ps). Its cause was not traced.
- The partition's release sign-off ran before the top's flow change; the
  partition's files did not change after it.
