.. ============================================================================
.. top_08_eco_route.rst : ECO on the routed top with one full detailed route
.. ============================================================================

=====================================================
T08 ECO on the routed top, routed again in full
=====================================================

Run T08 starts from the routed, name-escaped database of run T06
(5_2_route_drt.odb) and runs the ECO stage of commit 1ee5734: two repair
sessions without routing, and a route stage that removes every signal and
clock wire and routes the whole top again on the guides that global routing
kept. Nothing before detailed routing was run again. The sessions and the
route ran on 12 threads, by hand, with the commands of the make rules of that
commit (the route stage's message numbers FLW-979 to FLW-982 were renumbered
to FLW-1021 to FLW-1024 after the run, in the same commit). Fill, GDS, the
top's sign-off (signoff run --record) and the project's checks ran at that
commit too. The partition is that of run P17.

Why a full route
----------------

The incremental detailed route of run T07 stopped on DRT-1231 (a pin of an
untouched net without an access point inside a worker's box) in every try
that was not stopped by hand, each time on a new pin. The route stage now
removes the wires of all 27,735 routed nets and routes again on the kept
guides; the repair sessions only route globally, in incremental mode, so
that every changed net has guides.

Parasitics in the sessions
--------------------------

Each session first estimates every net from placement and then reads the
extraction of the routed top of run T06, which overrides the nets that it
holds. A copy of the extraction without the nets that the clock edits or the
earlier session changed (spef_drop_nets.py) leaves those on their estimates.
Two probes on the routed top of run T06 showed why: with the estimate before
the extraction, the worst slacks were those of the extraction alone (-17.77
and -16.30 ps at SS), and the repair's new nets were estimated, where run T07
had timed them on wire load models (EST-0027). An estimate made before the
clock edits stopped the repair with EST-0104, since the edits changed nets
after it; the estimate now follows the edits.

The first slow session left 62 of the extraction's slew misses as they were:
nets of about 200 to 265 um into a partition's pins, which the extraction
loads with about 30% more capacitance than the estimate by which the repair
buffers (54.5 fF against 42 fF on part_pil_data[762]). A second
repair_design with a slew margin of 30%, a capacitance margin of 20% and
wires of at most 150 um takes them up. Since every net is routed again, the
sessions keep 5 ps of setup and 10 ps of hold margin.

Sessions
--------

The fast session runs first: it makes the clock edits of run T07 (the
divider's pad buffer on the core_clk pin's net, and three pad buffers on the
clock mux's test input) and repairs hold. The slow session then repairs slew,
setup and the slow corner's hold without removing buffers. The figures are
each session's own, on the extraction and estimates described above::

    Before repair (hold, fast)     worst slack min -16.67
    [INFO RSZ-0046] Found 1424 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1493 hold buffers.
    After repair (hold, fast)      worst slack min 10.00

    Before repair (setup, slow)    worst slack max -12.29, min -46.70, slew misses 118
    [INFO RSZ-0038] Inserted 7 buffers in 68 nets.          (first repair_design)
    [INFO RSZ-0037] Found 337 long wires.
    [INFO RSZ-0038] Inserted 923 buffers in 623 nets.       (with the margins)
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    After repair (setup, slow)     worst slack max 10.32, min 10.61, slew misses 0

The hold margin of 10 ps took 1,493 buffers where 5 ps had taken 309 in a
first try of the same session, which was not kept. Detailed placement moved
one cell by 62.2 um.

Route
-----

The route stage reached 0 violations in 64 minutes on 12 threads (9,843
after the first iteration, against 8,983 in run T06), with 741,352 um of
wire against 723,151 um, and no antenna violation. The top then has 134,967
instances with fill, and 82% of the core is taken.

Sign-off
--------

signoff run --record at commit 1ee5734 on the filled top::

    PASS  parasitics   3 of 3 items passed, 180 s
    OPEN  electrical   7 of 13 items passed, 182 s
            fail slew/func/SS: 1 pins over; worst wire15355/A 0.3734 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed, 188 s
            fail hold/func/FF: -0.008953 ns (at least 0), u_axi_registers/cfg_cinit0_s0[17]$_SDFF_PN0_/QN to u_sequencer/occ_cinit0_s0[17]$_DFF_P_/D; 72 of 16714 endpoints miss
            fail hold/shift/SS: -0.000806 ns (at least 0), s_axi_awaddr[8] to u_axi_registers/write_word[6]$_DFFE_PP_/D; 2 of 16714 endpoints miss
            fail hold/shift/TT: -0.001646 ns (at least 0), s_axi_awaddr[9] to u_axi_registers/write_word[7]$_DFFE_PP_/D; 4 of 16714 endpoints miss
            fail output_hold/shift/TT: -0.000337 ns (at least 0), core_clk to axi_clk_out; 1 of 892 endpoints miss
            fail hold/shift/FF: -0.010051 ns (at least 0), u_axi_registers/cfg_cinit0_s0[17]$_SDFF_PN0_/QN to u_sequencer/occ_cinit0_s0[17]$_DFF_P_/D; 112 of 16714 endpoints miss
            fail output_hold/shift/FF: -0.007569 ns (at least 0), core_clk to axi_clk_out; 1 of 892 endpoints miss
    PASS  clocks       13 of 13 items passed, 730 s
    PASS  ir           2 of 2 items passed, 1020 s
    PASS  lvs          7 of 7 items passed, 1109 s
    PASS  drc          3 of 3 items passed, 2741 s
    figures: ... power_mw=324.34 period_ns=1 setup_slack_ns=0.004727 hold_slack_ns=-0.010051 ...
    SIGNOFF OPEN hoist_tae (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met (+4.7 ps at SS, against -23.6 ps in run T06), and hold at SS
and TT in the func mode. 118 of the 119 slew misses are gone; the one left
is on the input of a wire buffer that the margin repair made. The hold
misses left are all on paths of the AXI clock: AXI-to-core paths at FF
(up to 9.0 ps in the func mode and 10.1 ps in the shift mode), AXI inputs
in the shift mode (up to 1.6 ps) and axi_clk_out's output hold in the shift
mode (7.6 ps at FF). The fast session had read at least +10 ps on the same
AXI-to-core paths, 19 ps more than sign-off. That session timed the nets that
the clock edits changed, the core_clk pin's net among them, on their
placement estimates; whether that accounts for the difference was not
traced. The checks slack and electrical stay open
under their pending rows, which now carry these figures.

Flat timing
-----------

make flat-timing at commit 1ee5734 on the same databases::

    func_slow_setup_wns_ps                          -3.69        0 FAIL
    func_slow_hold_wns_ps                            9.88        0 PASS
    func_slow_core_clk_insertion_ps                565.64      600 PASS
    func_slow_core_clk_skew_ps                      81.53      100 PASS
    func_slow_axi_clk_insertion_ps                 532.11      715 PASS
    func_slow_axi_clk_skew_ps                       36.76      100 PASS
    func_slow_axi_clk_mean_offset_ps                 5.49       15 PASS
    func_fast_hold_wns_ps                           -8.95        0 FAIL
    func_fast_axi_clk_mean_offset_ps                37.11       15 FAIL
    shift_slow_setup_wns_ps                        864.36        0 PASS
    shift_slow_hold_wns_ps                          -0.87        0 FAIL
    shift_fast_hold_wns_ps                         -26.31        0 FAIL

The divider's pad move brought axi_clk's mean arrival from 19.5 ps after
core_clk's to 5.5 ps after at SS, but at FF axi_clk's registers now come
37.1 ps before core_clk's (19.8 ps after in run T06). Why the move shifted
the mean by 14 ps at SS and by 57 ps at FF was not traced. The AXI-to-core
hold misses at FF follow from it. Flat setup (-3.7 ps, the copied clock
gate's enable from pil_valid[2]) is 8.4 ps worse than sign-off's, as in run
T06 (9.9 ps). The shift mode's worst flat path at FF is axi_clk_out's output
hold (-26.3 ps), 18.7 ps worse than sign-off's; the difference was not
traced.

Own checks
----------

At commit 1ee5734 on the same databases: the shift simulation passed all 40
chains, memory BIST passed all 24 SRAMs in 3,142 cycles on the final
netlists of both levels, the four-state run found no unknown control output,
SLVT is 0.38% of 395,983 logic cells, every channel is 10.008 um, and the
drop of both levels at 1.25 times the virus power is at most 1.863% (VSS of
u_part7), as in run T06.

Outcome
-------

The ECO after routing is in the build again (TOP_ROUTE_ECO = 1 gives this
run). Setup, slews but one, port skew, clock slew, IR, DRC and LVS pass at
the top; hold misses of up to 10.1 ps on the AXI clock's paths remain, and
flat timing adds axi_clk's early mean arrival at FF. A second ECO round on
this run's routed top, with two more pad buffers on the mux's test input and
hold sessions in the shift mode as well, is recorded in the run that follows
it, where it ran.
