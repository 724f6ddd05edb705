.. ============================================================================
.. checks_01_bad_inputs.rst : the project's own checks on bad inputs
.. ============================================================================

=============================================
C01 The project's own checks on bad inputs
=============================================

Each check that the project writes was run once on an input that it must
reject. The bad inputs were made in a scratch folder from the partition's
databases of runs P03 and P04 and are not kept.

======================  ===============================================  =====================================================
Check                   Bad input                                        Result
======================  ===============================================  =====================================================
check_floorplan         Floorplan of run P03 (core 128.52 um)            FAIL utilization 50.4% at the floorplan, target 53%
check_floorplan         Global placement of run P03, before legalizing   FAIL keepouts 13 cells inside a keep-out
check_floorplan         u_profile moved 50.9 um west                     FAIL macro_u_profile, FAIL keepouts
check_floorplan         Database before scan insertion                   FAIL chains 0 scan flops and 3863 plain flops
check_placed            Database of run P03                              FAIL supply_pins 2278 unconnected
check_placed            SDC naming a port that does not exist            FAIL sdc_matches 1 names match nothing
check_placed            SDC without its input delays                     FAIL endpoints 4018 unconstrained endpoints
check_placed            u_profile moved onto u_grid0                     FAIL macros u_grid0/u_ram overlaps u_profile/u_ram
check_grid              Floorplan with the 59 M5 shapes of VDD removed   FAIL grid_VDD PSM-0069
======================  ===============================================  =====================================================

Every good input of the same runs passed the same checks, except the chains
item before scan insertion, which was listed as open.

The four-state simulation (tests/fourstate/run.sh) was added later. On the
RTL of commit d41e040 it passes. With the divider's clear tied off in a
scratch copy of its wrapper, which is the failing case of review finding R2,
it fails::

    FOURSTATE FAIL after both resets: control outputs 000xxxxxxxxx00000000xx

It runs on the RTL with the kit's cell models, not yet on the final netlist.

Refinement loop figure
----------------------

The testbench prints the refinement loop as ``FIGURE refine_cycles`` in the
virus and short runs. It takes the spacing of the tim_valid pulses of two
candidates of one occasion, less the schedule outside the loop that the
specification gives in section 2.4, and reports the largest over the
candidates. On the RTL of commit 42186d7 all 12 runs pass, and the virus run
prints::

    INFO refinement loop 15 to 15 cycles over 15 candidates
    FIGURE refine_cycles 15

This equals the specification's count of 15 cycles. A scratch bench with
probes inside the design, which the testbench does not have, saw 15 cycles
from the last prof_valid of the partitions to the derotation step at their
pins for every candidate.

Because the loop is 15 cycles against the limit of 24, one added stage does
not fail the goal, so the failing input has ten. Each scratch copy of the RTL
was run with the virus and short runs and the goals of the locked limits. The
results are shown in the following table.

=================================================  ======  =========================================
Change in a scratch copy of the RTL                Figure  Goal bench_refine_cycles (at most 24)
=================================================  ======  =========================================
None (commit 42186d7)                              15      pass
One more stage on u_seq_spine (inside the loop)    16      pass
Ten stages between u_refine and the sequencer      25      FAIL 25 (at most 24)
One more stage on u_tim_spine (outside)            15      pass
One more register on prof_* in each partition      16      pass, though the probed loop stays 15
=================================================  ======  =========================================

The goals check on the copy with ten stages gave::

    fail bench_refine_cycles: 25 (at most 24)

The last row is a weakness. A cycle between the partition pins and the
profile output, or in the sequencer's schedule between candidates, lies
outside the loop but still raises the figure, so the second table of the
specification's section 2.4 must follow such a change. The first candidate
of each occasion is not measured, because nothing at the ports marks when
its grid is ready. The coverage check still passes (99.7% of lines, 99.1% of
branches). The mutants check was not run after this change.

IR total, IR maps, toggle rates and flat timing
-----------------------------------------------

The checks written for the strap-level IR total, the IR maps, the toggle
rates and the divider exclusion of flat timing were each run once on a bad
input. The IR inputs were scratch copies of a sign-off output folder, with
the top's figures of a stand-in built on the placed database, which served
only these tests. The results are shown in the following table.

================================================  ====================================================
Bad input                                         Result
================================================  ====================================================
Top's voltage map with one row removed            ERROR ir-total: ... lacks 1 instances of the rail
u_part3 moved by 0.2 mV in the top's map          ERROR ir-total: VDD: the own analysis differs from
                                                  the sign-off map by 0.2000 mV at u_part3
Limit of 2.0% below the figure (2.448%)           ir-total 2.448 2.000 FAIL
Top sign-off whose ir check did not complete      ERROR ir-total: ... the ir check did not complete
make ir-maps without the run names                fails, asking for LEVEL_PART_RUN and LEVEL_TOP_RUN
Partition map with one row removed (ir-maps)      ERROR ir-maps: ... lacks 1 instances of the rail
Activity file with an unparsed line               ERROR ...: unparsed line (make toggle-rates)
A synchronizer named as axi_clk's source          func_slow_core_clk_skew_ps 446.17 100 FAIL
SPEF cut off inside a net (spef_drop_nets.py)      spef_drop_nets: \*D_NET _00385_ has no \*END
Liberty without the clock gates' arc condition    ERROR FLW-1050: no clock-gate arc condition found
================================================  ====================================================

The last row ran on the databases of run T06 (make flat-timing
FLAT_CLOCK_SOURCES=u_core_reset/u_sync_second): with the divider counted as
a core_clk sink, the skew rises from 90.0 to 446.2 ps. The mean offset of
axi_clk needed no bad input, as it fails on run T06 itself (19.5 ps against
15 ps). The even and weighted strap models have no independent reference,
so only their loads (552 to 576 vias a partition and rail, shares adding
to 1) were checked.

The ECO's copy of the extraction (spef_drop_nets.py) was run on the first
3,000,000 bytes of the routed top's extraction of run T06, and stopped with
the error above and exit status 1; on the whole file with three listed nets
it dropped the two that the file holds and counted the third as absent.

The third ECO round's Liberty copy (the procedure timed_gate_copy of
eco_vt.tcl, run alone in openroad) stopped with FLW-1050 on a sequential
Liberty file of one clock gate whose arc has no condition; on the kit's
SEQ_LVT_FF file it removed the condition from 10 clock-to-GCLK timing arcs
and from nothing else (diff of the copy against the file).
