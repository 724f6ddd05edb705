.. ============================================================================
.. build_05_axi_handshake.rst : make signoff with the AXI handshake fix
.. ============================================================================

=======================================================
B05 make signoff with the AXI handshake fix, unfinished
=======================================================

Run B05 is one ``make signoff`` in a fresh clone with an empty build folder
and an empty HOME, of the design of commit f8bbad9: release 1.2's design
with the AXI registers' handshake fix (design review, row F14), the
synchronizer wrapper and two corrected flow comments. The bench commits
that followed (4e44e4b and 65c19d3) change no file that the layout reads,
and were pulled into the clone during the build. The partition was built
first by ``make part-final part-abstract`` from 04:34, and the top's
synthesis by ``make top-synth`` at 04:40 beside it; make signoff, started
at 05:33, found both up to date, merged the partition's GDS again and wrote
its views again. The build did not reach the end (below).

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
Round 2 hold, SS, shift                       -49.3 / +10.2   not finished
Round 2 hold, FF, shift                       -26.7 / +12.0   -26.6 / +10.2
============================================  ==============  ==============

The setup session found 36 slew misses at SS and, with the flow's margins,
buffered 668 nets with 1,013 buffers, and ended with no slew or
capacitance miss. The first round's full route ended with 0 violations
and 757,980 um of wire (B04: 740,238 um). The extraction after it, timed at
SS, gave +14.9 ps of setup and +11.1 ps of hold, against +26.1 ps of setup
before the route. Round 2's FF shift-mode session stopped at +10.2 ps with
105 buffers, short of its 15 ps target, as B04's stopped at +12.0 ps.

Not done
--------

The build was stopped at 09:42, 35 minutes into the second round's SS
shift-mode hold session, because the rest of it could not end, and be
signed off and recorded, in the time left. The rest of the second round,
the third round, the top's GDS, the top's phase of make signoff (its
sign-off, flat timing, IR totals and the simulations of the final
netlists), the release sign-offs and make handoff did not run, so the top
has no sign-off at this RTL.
